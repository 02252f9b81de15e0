set input $::env(CHECK_INPUT)
if {![file exists $input]} {
    puts "FAIL slvt: no database $input"
    exit 1
}
read_db $input
set block [ord::get_db_block]

# the specification's limit on the share of SLVT cells
set limit_pct 32.0

# Taps, fill and decap are left out, and so are the memories.
proc physical_only {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} ||
                  [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

set counts [dict create L 0 R 0 SL 0]
set faults {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    if {![$inst isPlaced]} {
        lappend faults "[$inst getName] is not placed"
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        lappend faults "[$inst getName] is a [$master getName], of no known threshold flavour"
        continue
    }
    dict incr counts $flavour
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    lappend faults "no placed standard cell in $input"
    set share 0.0
} else {
    set share [expr {100.0 * [dict get $counts SL] / $total}]
}
set detail [format "%d of %d placed cells SLVT (%.2f%%, limit %.0f%%), LVT %d, RVT %d" \
    [dict get $counts SL] $total $share $limit_pct [dict get $counts L] [dict get $counts R]]
if {$share > $limit_pct} {
    lappend faults $detail
}
if {[llength $faults]} {
    puts "FAIL slvt: [lindex $faults 0]"
    foreach fault [lrange $faults 1 9] {
        puts "    $fault"
    }
    exit 1
}
puts "PASS slvt: $detail"

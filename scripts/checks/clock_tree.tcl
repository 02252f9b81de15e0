source flow/lib/stage.tcl

set input $::env(CHECK_INPUT)
set spef $::env(CHECK_SPEF)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set check "clock-tree $mode/$corner"

# the specification's clock slew limit
set slew_limit 60.0

proc give_up {message} {
    global check
    puts "FAIL $check: $message"
    exit 1
}

# The limits on insertion delay and skew come from the table "Clock tree limits" in the specification's section
# Clocking, a row for each clock and corner. A missing table, row or column, or a value other than a number of ps,
# fails every session, so that no session runs without the specification's limits.
set specification $::env(CHECK_SPECIFICATION)
set table_title "Clock tree limits"
set table_header {Clock Corner {Insertion delay} {Global skew} {Port-register skew}}
if {![file exists $specification]} {
    give_up "no specification $specification"
}
set channel [open $specification]
set text [split [read $channel] \n]
close $channel
set start [lsearch -exact $text ".. list-table:: $table_title"]
if {$start < 0} {
    give_up "the specification has no table \"$table_title\""
}
set rows {}
foreach line [lrange $text [expr {$start + 1}] end] {
    if {[string trim $line] eq ""} {
        if {[llength $rows]} break
        continue
    }
    if {![llength $rows] && [regexp {^   :[a-z-]+:} $line]} continue
    if {[regexp {^   \* - (.+)$} $line -> cell]} {
        lappend rows [list [string trim $cell]]
    } elseif {[llength $rows] && [regexp {^     - (.+)$} $line -> cell]} {
        lset rows end [linsert [lindex $rows end] end [string trim $cell]]
    } else {
        give_up "unparsed line in the table \"$table_title\": $line"
    }
}
if {[lindex $rows 0] ne $table_header} {
    give_up "the table \"$table_title\" has the columns [join [lindex $rows 0] {, }], not [join $table_header {, }]"
}
set limits {}
foreach row [lrange $rows 1 end] {
    if {[llength $row] != [llength $table_header]} {
        give_up "a row of the table \"$table_title\" has [llength $row] cells: [join $row {, }]"
    }
    lassign $row clock_cell table_corner insertion_cell global_cell port_cell
    set table_clock [string map {`` ""} $clock_cell]
    set values {}
    foreach cell [list $insertion_cell $global_cell $port_cell] {
        if {![regexp {^([0-9]+(\.[0-9]+)?) ps$} $cell -> value]} {
            give_up "the table \"$table_title\" gives \"$cell\" for $table_clock at $table_corner, not a time in ps"
        }
        lappend values $value
    }
    if {[dict exists $limits $table_clock $table_corner]} {
        give_up "the table \"$table_title\" gives $table_clock at $table_corner twice"
    }
    dict set limits $table_clock $table_corner $values
}
foreach clock {clk hclk} {
    foreach table_corner {SS TT FF} {
        if {![dict exists $limits $clock $table_corner]} {
            give_up "the table \"$table_title\" has no row for $clock at $table_corner"
        }
    }
}

foreach file [list $input $spef [file rootname $spef].source] {
    if {![file exists $file]} {
        give_up "no file $file"
    }
}
set channel [open [file rootname $spef].source]
set parasitics [string trim [read $channel]]
close $channel

# one corner in this session, as sign-off times them
source $kit_dir/liberty_suppressions.tcl
foreach lib [concat [kit_cell_libs $corner $flavours] [kit_macro_libs $macro_masters]] {
    read_liberty $lib
}
read_db $input
set ::clock_tree_built 1
read_mode_constraints $mode
set_propagated_clock [all_clocks]
read_spef $spef

# Shift holds scan_en at 1, and the timer then passes no rising edge through a clock gate whose SE is constant,
# which leaves every register behind a gate without an arrival. The constant moves from the port to the scan
# flops' SE pins alone, so the gates stay in the path and pass the clock as the open gates do on silicon.
if {$mode eq "shift"} {
    set scan_enables [get_pins -of_objects [get_cells * -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
    if {![llength $scan_enables]} {
        give_up "no scan flop found"
    }
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $scan_enables
}

# Timing is brought up to date in full before any query. On a database with clock nets that have no parasitics,
# slews read before the first full update came out up to 8 ps low and the register arrivals that followed disagreed
# with a fresh session (475.0 ps against 549.5 ps at the latest register of a bad input).
report_worst_slack -max -digits 1

# every pin of a clock's network below its port: buffers and inverters, clock gates' CLK and GCLK, and the clock
# pins of registers and memories, each with what it is
proc clock_network {port} {
    set found {}
    set bterm [[ord::get_db_block] findBTerm $port]
    set nets {}
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        set nets [get_nets -quiet [[$bterm getNet] getName]]
    }
    if {![llength $nets]} {
        give_up "no net on the clock port $port"
    }
    set seen {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set name [get_full_name $net]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            foreach pin [get_pins -quiet -of_objects $net] {
                if {[sta::object_type $pin] ne "Pin" || [get_property $pin direction] ne "input"} continue
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                set port_name [get_property $pin lib_pin_name]
                if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                    set output [get_pins -of_objects $cell -filter "direction == output"]
                    lappend found [list repeater $pin] [list repeater $output]
                    lappend next {*}[get_nets -quiet -of_objects $output]
                } elseif {[regexp {^ICG} $master] && $port_name eq "CLK"} {
                    set output [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
                    lappend found [list gate $pin] [list gate $output]
                    lappend next {*}[get_nets -quiet -of_objects $output]
                } elseif {$master in $::macro_masters} {
                    lappend found [list memory $pin]
                } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
                    lappend found [list register $pin]
                } else {
                    lappend found [list other $pin]
                }
            }
        }
        set nets [lmap net $next { expr {$net eq "NULL" ? [continue] : $net} }]
    }
    return $found
}

# register clock pin latencies as sign-off's port budgets count them, midway between early and late
proc register_latencies {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        give_up "$clock has no propagated arrival at its registers"
    }
    set latencies {}
    dict for {pin corners} $pins {
        dict set latencies [get_full_name [$pin instance]] [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
    return [list $latencies [sta::time_sta_ui [lindex [dict values $means] 0]]]
}

set report_path $out/${mode}_$corner.txt
set report [open $report_path w]
set faults {}
set lines {}

# every clock pin of a register, memory or clock gate, each of which one of the trees must reach
set clock_pins {}
foreach cell [get_cells * -filter "ref_name =~ SDF* || ref_name =~ DFF* || ref_name =~ DHL* || ref_name =~ DLL* || ref_name =~ ICG*"] {
    foreach pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] {
        dict set clock_pins [get_full_name $pin] 1
    }
}
foreach cell [get_cells * -filter [join [lmap master $macro_masters { string cat "ref_name == " $master }] " || "]] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
            dict set clock_pins [get_full_name $pin] 1
        }
    }
}

# clock slew at every pin of both trees
set reached {}
foreach clock {clk hclk} {
    set worst 0.0
    set worst_pin ""
    set over 0
    set counted 0
    set kinds {}
    foreach item [clock_network $clock] {
        lassign $item kind sta
        set label [get_full_name $sta]
        dict set reached $label 1
        set slew [get_property $sta slew_max]
        if {![string is double -strict $slew] || $slew <= 0.0} {
            lappend faults "no slew at $label ($slew)"
            continue
        }
        incr counted
        dict incr kinds $kind
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $label
        }
        if {$slew > $slew_limit} {
            incr over
            puts $report [format "slew %.1f ps at %s (%s)" $slew $label $kind]
        }
    }
    if {$over} {
        lappend faults [format "%s: %d clock pins over %.0f ps, worst %.1f ps at %s" $clock $over $slew_limit $worst $worst_pin]
    }
    lappend lines [format "%s: %d clock pins (%s), worst slew %.1f ps at %s, %d over %.0f ps" $clock $counted \
        [join [lmap {kind count} $kinds { string cat $count " " $kind }] {, }] $worst $worst_pin $over $slew_limit]
}

set missed [lmap pin [dict keys $clock_pins] { expr {[dict exists $reached $pin] ? [continue] : $pin} }]
if {[llength $missed]} {
    lappend faults "[llength $missed] clock pins lie on neither tree, such as [lrange $missed 0 2]"
    foreach pin $missed {
        puts $report "clock pin on no tree: $pin"
    }
}

# Port registers: those that take a port's input or drive an output, on the clock that they are timed by.
# rst_n reaches only the reset synchroniser as an asynchronous input, and scan_en is held in every mode.
set skipped_ports {clk hclk rst_n scan_en}

# The registers that drive an output, back through its buffers. The timer's own fanin search crashes on a port
# that a tie cell drives, so a tie ends the search here.
proc output_sources {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return {}
    }
    set net [get_nets -quiet [[$bterm getNet] getName]]
    for {set depth 0} {$depth < 16 && [llength $net]} {incr depth} {
        set driver [lindex [lmap pin [get_pins -quiet -of_objects $net] {
            expr {[sta::object_type $pin] eq "Pin" && [get_property $pin direction] eq "output" ? $pin : [continue]}
        }] 0]
        if {$driver eq ""} {
            return {}
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[regexp {^TIE} $master]} {
            return {}
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
                return [list $driver]
            }
            return [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat]
        }
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    return {}
}

set port_registers {}
set unregistered {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$name in $skipped_ports || ($bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND})} continue
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
        set pins [output_sources $name]
    }
    set registers 0
    foreach pin $pins {
        if {[sta::object_type $pin] ne "Pin" || [string first / [get_full_name $pin]] < 0} continue
        set cells [get_cells -quiet -of_objects $pin]
        if {[llength $cells] != 1} continue
        dict set port_registers [get_full_name $cells] $name
        incr registers
    }
    if {!$registers} {
        lappend unregistered $name
    }
}
if {![dict size $port_registers]} {
    give_up "no register found on a port path"
}

# Insertion delay is the latest register's arrival and global skew the spread over every register of the clock,
# both midway between early and late as sign-off's port budgets count them. Port-register skew is the farthest
# port register from the mean arrival.
foreach clock {clk hclk} {
    lassign [dict get $limits $clock $corner] insertion_limit global_limit port_limit
    lassign [register_latencies $clock] latencies mean
    set latest ""
    set earliest ""
    dict for {inst latency} $latencies {
        if {$latest eq "" || $latency > [dict get $latencies $latest]} {
            set latest $inst
        }
        if {$earliest eq "" || $latency < [dict get $latencies $earliest]} {
            set earliest $inst
        }
    }
    set insertion [dict get $latencies $latest]
    set global_skew [expr {$insertion - [dict get $latencies $earliest]}]
    if {$insertion > $insertion_limit} {
        lappend faults [format "%s: insertion delay %.1f ps at %s, over the specification's %s ps" $clock $insertion \
            $latest $insertion_limit]
    }
    if {$global_skew > $global_limit} {
        lappend faults [format "%s: global skew %.1f ps from %s at %.1f ps to %s at %.1f ps, over the specification's %s ps" \
            $clock $global_skew $earliest [dict get $latencies $earliest] $latest $insertion $global_limit]
    }

    set found {}
    dict for {inst port} $port_registers {
        if {[dict exists $latencies $inst]} {
            dict set found $inst [dict get $latencies $inst]
        }
    }
    if {![dict size $found]} {
        lappend faults "$clock: no port register has an arrival"
        continue
    }
    set deviation 0.0
    set deviant ""
    foreach {inst latency} $found {
        if {abs($latency - $mean) > $deviation} {
            set deviation [expr {abs($latency - $mean)}]
            set deviant $inst
        }
        if {abs($latency - $mean) > $port_limit} {
            puts $report [format "port register %s (%s) at %.1f ps, %.1f ps from the mean %.1f ps" $inst \
                [dict get $port_registers $inst] $latency [expr {$latency - $mean}] $mean]
        }
    }
    set port_values [dict values $found]
    set spread [expr {[tcl::mathfunc::max {*}$port_values] - [tcl::mathfunc::min {*}$port_values]}]
    if {$deviation > $port_limit} {
        lappend faults [format "%s: port register %s %.1f ps from the mean arrival, over the specification's %s ps" \
            $clock $deviant $deviation $port_limit]
    }
    lappend lines [format "%s: insertion delay %.1f ps (limit %s ps), mean %.1f ps over %d registers;\
        global skew %.1f ps, %.1f to %.1f ps (limit %s ps); port-register skew %.1f ps from the mean over %d port registers,\
        spread %.1f ps (limit %s ps)" $clock $insertion $insertion_limit $mean [dict size $latencies] $global_skew \
        [dict get $latencies $earliest] $insertion $global_limit $deviation [dict size $found] $spread $port_limit]
}

# a port register that no clock reaches
set timed {}
foreach clock {clk hclk} {
    dict for {inst latency} [lindex [register_latencies $clock] 0] { dict set timed $inst 1 }
}
foreach inst [dict keys $port_registers] {
    if {![dict exists $timed $inst]} {
        lappend faults "port register $inst ([dict get $port_registers $inst]) has no clock arrival"
    }
}

if {[llength $unregistered]} {
    lappend lines "ports without a register on their path: [join $unregistered { }]"
}
foreach line $lines {
    puts "$check: $line"
    puts $report $line
}
puts $report "parasitics: $parasitics"
close $report
if {[llength $faults]} {
    puts "FAIL $check: [lindex $faults 0]"
    foreach fault [lrange $faults 1 9] {
        puts "    $fault"
    }
    puts "    details in $report_path, parasitics $parasitics"
    exit 1
}
puts "PASS $check: slew at most $slew_limit ps, insertion delay, global and port-register skew within the specification's limits ($parasitics)"

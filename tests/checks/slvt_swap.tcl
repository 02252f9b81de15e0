set target_pct $::env(BAD_SHARE)
read_db $::env(BAD_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

# logic cells by threshold flavour, without taps, fill and decap
set cells [dict create L {} R {} SL {}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} continue
    dict lappend cells $flavour $inst
}
set slvt [llength [dict get $cells SL]]
set total [expr {$slvt + [llength [dict get $cells L]] + [llength [dict get $cells R]]}]
set needed [expr {int(ceil($target_pct * $total / 100.0)) - $slvt}]

# RVT first, then LVT, until the target share is reached
set swapped 0
foreach inst [concat [dict get $cells R] [dict get $cells L]] {
    if {$swapped >= $needed} break
    regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
    }
}
if {$swapped < $needed} {
    puts "BAD INPUT NOT MADE: $swapped of $needed cells have an SLVT twin"
    exit 1
}

write_db $::env(BAD_OUTPUT)
puts [format "BAD INPUT: %d cells swapped to SLVT, %d of %d logic cells SLVT (%.2f%%)" $swapped \
    [expr {$slvt + $swapped}] $total [expr {100.0 * ($slvt + $swapped) / $total}]]

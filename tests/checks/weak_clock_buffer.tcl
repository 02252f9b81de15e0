read_db $::env(BAD_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

# the clock buffer with the largest fanout
set chosen ""
set fanout 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match "BUF*" [[$inst getMaster] getName]] &&
            [llength [$net getITerms]] - 1 > $fanout} {
            set chosen $inst
            set fanout [expr {[llength [$net getITerms]] - 1}]
        }
    }
}
if {$chosen eq ""} {
    puts "BAD INPUT NOT MADE: no buffer drives a clock net"
    exit 1
}

# The weakest buffer of its flavour, the smallest hold buffer: BUFx2 on the largest leaf net missed 60 ps only at SS.
set strong [[$chosen getMaster] getName]
regsub {^BUF[^_]*_} $strong {HB1xp67_} weak
set master [$db findMaster $weak]
if {$master eq "NULL" || ![$chosen swapMaster $master]} {
    puts "BAD INPUT NOT MADE: $strong of [$chosen getName] cannot be swapped to $weak"
    exit 1
}

write_db $::env(BAD_OUTPUT)
puts "BAD INPUT: clock buffer [$chosen getName] swapped from $strong to $weak, driving $fanout pins"
puts "WEAK BUFFER [$chosen getName]"

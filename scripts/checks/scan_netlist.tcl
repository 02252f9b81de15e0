set input $::env(CHECK_INPUT)
set netlist $::env(CHECK_NETLIST)
if {![file exists $input]} {
    puts "FAIL scan-shift: no database $input"
    exit 1
}
read_db $input
set block [ord::get_db_block]

# taps, fill and decap carry no logic
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $netlist

puts "netlist: $netlist from $input"

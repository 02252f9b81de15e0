source flow/lib/stage.tcl
source flow/lib/scan_stitch.tcl
source flow/lib/timing.tcl

open_stage 3_1_global_place
read_flow_constraints
source $kit_dir/setRC.tcl
source flow/$block/clock.tcl
set_dont_use $dont_use

# flops by the clock port that reaches them
set domains {}
foreach inst [[block_db] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict lappend domains [clock_port $inst] $inst
    }
}
if {[lsort [dict keys $domains]] ne {clk hclk}} {
    error "scan flops on clocks [dict keys $domains], not clk and hclk"
}

# Chains 0 to 6 share the compute flops in columns of equal counts and chain 7 takes the fabric's. Strips of three
# rows keep each link about as short as the flops' spacing allows.
set strip [expr {3 * [[find_site $kit_site] getHeight]}]
set chains [order_chains [chain_links [dict get $domains clk]] 7 $strip]
lappend chains {*}[order_chains [chain_links [dict get $domains hclk]] 1 $strip]

for {set chain 0} {$chain < 8} {incr chain} {
    stitch_chain [block_db] $chain [lindex $chains $chain]
}
puts "scan: [remove_idle_ties [block_db]] tie cells without a load removed"

# Each link inverts, since the scan flops have QN alone: a chain of odd length returns its input inverted.
set report [open $out/reports/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
    set flops [lindex $chains $chain]
    set line [format "chain %d clock %s flops %d inverts %s" $chain [expr {$chain < 7 ? "clk" : "hclk"}] \
        [llength $flops] [expr {[llength $flops] % 2 ? "yes" : "no"}]]
    puts $line
    puts $report $line
    foreach flop $flops {
        puts $report "    [$flop getName]"
    }
}
close $report

# Placement held scan_en constant, so its port got no buffer and its net, which reaches every scan flop and clock
# gate, no repair. Both come here, with the new links and the long wires to the scan ports.
set enable_port [[block_db] findBTerm scan_en]
lassign [centre [$enable_port getBBox]] x y
insert_buffer -buffer_cell [kit_cell BUFx2 [lindex $flavours 0]] -net [get_nets [[$enable_port getNet] getName]] \
    -location [list [microns $x] [microns $y]] -buffer_name scan_en_buffer -net_name scan_en_buffered
estimate_parasitics -placement
repair_design

global_connect
check_supplies 0

save_stage 3_2_scan_stitch

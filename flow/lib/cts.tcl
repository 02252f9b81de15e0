source flow/lib/stage.tcl
source flow/lib/timing.tcl

open_stage_corners 3_3_detail_place
read_flow_constraints
source $kit_dir/setRC.tcl
source flow/$block/clock.tcl
set_dont_use $dont_use

# The tree builder gives the memories a macro tree of their own, clocked well before the flops. Their clock pins
# leave the tree here and join the register tree once it is built.
set memory_clocks {}
foreach inst [[block_db] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
        set lib_pins [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
        if {![llength $lib_pins] || ![get_property [lindex $lib_pins 0] is_clock] || [$iterm getNet] eq "NULL"} continue
        lappend memory_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "cts: [llength $memory_clocks] memory clock pins held out of the tree"

# The tree builder places each clock gate at the centre of its flops' box, where the tree below it is rooted, so a
# closed gate stops all of that tree. Leaves are clustered by count and span, and left unbalanced by load cells.
clock_tree_synthesis -root_buf $clock_root_buffer -tree_buf $clock_trunk_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_buffer $clock_leaf_buffer -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -dont_use_dummy_load -repair_clock_nets
detailed_placement

# the nets of the register tree below a net, through clock buffers but not through clock gates
proc register_leaves {net} {
    set leaves {}
    set clocks_flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            set output [[$cell findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend leaves {*}[register_leaves $output]
            }
        } elseif {[string match SDF* $master]} {
            set clocks_flops 1
        }
    }
    if {$clocks_flops} {
        lappend leaves $net
    }
    return $leaves
}

# Each memory gets a clock buffer of its own beside its clock pins, fed from the net that feeds the nearest leaf
# buffer of its old clock, so that it is clocked with the flops of that leaf.
set memories {}
foreach pair $memory_clocks {
    lassign $pair iterm root
    dict lappend memories [[$iterm getInst] getName] $pair
}
set buffer_master [[ord::get_db] findMaster [lindex $clock_buffers end]]
set index 0
dict for {name pairs} $memories {
    lassign [lindex $pairs 0] iterm root
    lassign [centre [$iterm getBBox]] x y
    set best ""
    set best_distance 0
    foreach leaf [register_leaves $root] {
        set driver [net_driver $leaf]
        lassign [centre [[$driver getInst] getBBox]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register tree below [$root getName] for $name"
    }
    set feed [[[$best getInst] findITerm A] getNet]
    set net [odb::dbNet_create [block_db] clknet_memory_$index]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create [block_db] $buffer_master clkbuf_memory_$index]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pair $pairs {
        [lindex $pair 0] connect $net
    }
    set macro [[lindex $pairs 0 0] getInst]
    set box [$macro getBBox]
    set buffer_x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - [$buffer_master getWidth] : [$box xMax]}]
    $buffer setLocation $buffer_x [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked from %s beside leaf buffer %s, %.1f um away" $name [$feed getName] \
        [[$best getInst] getName] [microns $best_distance]]
    incr index
}
detailed_placement

set_propagated_clock [all_clocks]
repair_clock_slew $clock_slew_limit $clock_upsizes
source flow/lib/scan_restitch.tcl

# Port budgets count from the registers' mean clock arrival, which the SDC reads once the tree stands.
set ::clock_tree_built 1
read_flow_constraints

# The repair's later passes read the input slew of a driver copy that it placed as under the limit, where a new
# session reads 64.3 ps, and they read it true once the constraints are read again. So the repair runs once more.
repair_clock_slew $clock_slew_limit $clock_upsizes

# The registers behind the sample and result ports must lie within the port-register skew of the mean arrival. The
# tree builder balances each branch with a chain of delay buffers, and the slew repair's repeaters make some branches
# later still, so while a port register lies more than 10 ps after the mean, a delay buffer on its clock path is
# taken out.
proc clock_path {inst} {
    set path {}
    set iterm [$inst findITerm CLK]
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend path $inst
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm CLK]
        }
    }
    return $path
}

proc take_out_buffer {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

set port_registers {}
foreach pin [get_fanout -from [get_ports {smp_* res_ready}] -endpoints_only -flat] {
    set inst [[block_db] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
        lappend port_registers $inst
    }
}
set port_registers [lsort -unique $port_registers]
for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set times [lmap pin [all_registers -clock clk -clock_pins] { get_property $pin arrival_max_rise }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set latest ""
    foreach inst $port_registers {
        set arrival [get_property [sta_pin $inst CLK] arrival_max_rise]
        if {$latest eq "" || $arrival > [lindex $latest 1]} {
            set latest [list $inst $arrival]
        }
    }
    lassign $latest inst arrival
    if {$arrival - $mean <= 10.0} break
    set delays [lmap cell [clock_path $inst] { expr {[string match delaybuf* [$cell getName]] ? $cell : [continue]} }]
    if {![llength $delays]} {
        puts [format "cts: port register %s %.1f ps after the mean, no delay buffer above it" [$inst getName] [expr {$arrival - $mean}]]
        break
    }
    set buffer [lindex $delays end]
    puts [format "cts: port register %s %.1f ps after the mean, delay buffer %s taken out" [$inst getName] \
        [expr {$arrival - $mean}] [$buffer getName]]
    take_out_buffer $buffer
}

# The slew repair's repeaters also make some gated branches later than the tree builder balanced them, which widens
# the global skew beyond the specification's 105 ps at SS. So while the late arrivals on the placement estimate spread
# over more than 100 ps, the delay buffer nearest to the latest register on its clock path is taken out. The late
# arrival reads about 7% more spread than the midway arrival that the limit counts.
for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set earliest ""
    set latest ""
    foreach pin [all_registers -clock clk -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
        if {$latest eq "" || $arrival > [lindex $latest 1]} {
            set latest [list $pin $arrival]
        }
    }
    lassign $latest pin arrival
    if {$arrival - $earliest <= 100.0} break
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set delays [lmap cell [clock_path $inst] { expr {[string match delaybuf* [$cell getName]] ? $cell : [continue]} }]
    if {![llength $delays]} {
        puts [format "cts: latest register %s %.1f ps after the earliest, no delay buffer above it" [$inst getName] \
            [expr {$arrival - $earliest}]]
        break
    }
    set buffer [lindex $delays 0]
    puts [format "cts: latest register %s %.1f ps after the earliest, delay buffer %s taken out" [$inst getName] \
        [expr {$arrival - $earliest}] [$buffer getName]]
    take_out_buffer $buffer
}
estimate_parasitics -placement
report_clock_tree cts_built
report_stage_timing cts_built

repair_timing -setup -repair_tns 100 -max_utilization 80
repair_timing -hold -hold_margin $hold_margin -max_utilization 80
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

report_clock_tree cts
report_stage_timing cts

save_stage 4_1_cts

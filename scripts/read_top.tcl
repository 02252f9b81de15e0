source flow/lib/stage.tcl
source flow/lib/timing.tcl

set step $::env(TOP_STEP)
set corner $::env(TOP_CORNER)
set work $::env(TOP_WORK)
file mkdir $work

proc report {text} {
    puts "read-top: $text"
}

proc fail {message} {
    puts "FAIL read-top $::step $::corner: $message"
    exit 1
}

# port groups of mode func, by the specification's interfaces
set port_groups {
    {samples in}   {smp_valid smp_i[*] smp_q[*] smp_chirp_start smp_pixel_start smp_frame_start}
    {results out}  {res_valid res_data[*]}
    {res_ready in} {res_ready}
    {AHB in}       {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}
    {AHB out}      {hreadyout hresp hrdata[*]}
}
set group_clocks {{samples in} clk {results out} clk {res_ready in} clk {AHB in} hclk {AHB out} hclk}

# Setup and hold slack of the worst path through each port of each group, the same query on the block and on the
# top. A port that no path passes through, such as an address bit that word accesses leave unused, is untimed.
proc port_slacks {} {
    set slacks {}
    foreach {group patterns} $::port_groups {
        foreach port [get_ports $patterns] {
            set end [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
            foreach {side delay} {setup max hold min} {
                set paths [find_timing_paths $end $port -path_delay $delay]
                set slack untimed
                if {[llength $paths]} {
                    set slack [get_property [lindex $paths 0] slack]
                    if {abs($slack) > 1e20} {
                        set slack untimed
                    }
                }
                dict set slacks $group $side [get_name $port] $slack
            }
        }
    }
    return $slacks
}

# Each group's worst slack at the top and on the block, and the largest difference at one port, beside the insertion
# that a clock counted twice or dropped would add. A port timed on one side only, or a group with no timed port, fails
# the reading.
proc compare_slacks {condition top_slacks} {
    global block_slacks corner references group_clocks
    set faults {}
    foreach {group patterns} $::port_groups {
        foreach {side analysis} {setup max hold min} {
            set block_worst {}
            set top_worst {}
            set largest 0.0
            set largest_port ""
            dict for {port block_slack} [dict get $block_slacks($condition) $group $side] {
                if {![dict exists $top_slacks $group $side $port]} {
                    fail "$group $side: no port $port at the top"
                }
                set top_slack [dict get $top_slacks $group $side $port]
                if {$block_slack eq "untimed" && $top_slack eq "untimed"} continue
                if {$block_slack eq "untimed" || $top_slack eq "untimed"} {
                    fail "$condition $group $side: $port is timed on one side only (block $block_slack, top $top_slack)"
                }
                lappend block_worst $block_slack
                lappend top_worst $top_slack
                set difference [expr {$top_slack - $block_slack}]
                if {abs($difference) >= abs($largest)} {
                    set largest $difference
                    set largest_port $port
                }
            }
            if {![llength $block_worst]} {
                fail "$condition $group $side: no port is timed"
            }
            set clock [dict get $group_clocks $group]
            set tolerance [tolerance $condition $group]
            set line [format "%s %s %s %s: block %.1f ps, top %.1f ps, largest difference %+.1f ps at %s (%s insertion %.1f ps, tolerance %.1f ps), %d ports" \
                $corner $condition $group $side [tcl::mathfunc::min {*}$block_worst] [tcl::mathfunc::min {*}$top_worst] \
                $largest $largest_port $clock [dict get $references $clock $analysis] $tolerance [llength $block_worst]]
            report $line
            if {abs($largest) > $tolerance} {
                lappend faults $line
            }
        }
    }
    return $faults
}

# Without derates an input's setup and hold arcs give the block's own check to within NLDM interpolation and the pin's
# slew, which the model's scalar arcs ignore (1.7 ps at most on release-1), so such a group is held to 3 ps. Outputs,
# and inputs with derates, differ by what the model cannot carry. An output keeps one delay table, the late one, so
# its hold reads later than the block's by the block's own early-to-late spread, and the table was written with the
# constraints' 5 fF load already on the pin, which the top's set_load adds again (about 10 ps at SS). Together these
# gave 42.8 ps at SS and 22.9 ps at FF on release-1. The model also leaves the derates out (29.9 ps at most on an
# input). These groups are held to half the corner's smallest insertion, so that a clock counted twice or dropped,
# which moves every port of that clock by its whole insertion, still fails.
proc tolerance {condition group} {
    global references
    if {$condition eq "nominal" && [string match "* in" $group]} {
        return 3.0
    }
    return [expr {0.5 * [tcl::mathfunc::min {*}[lmap clock {clk hclk} { dict get $references $clock min }]]}]
}

# the early or late arrival of a clock's rising edge at a pin
proc pin_arrival {pin side} {
    set arrival [get_property $pin arrival_${side}_rise]
    if {abs($arrival) > 1e20} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

switch $step {
    block {
        # the block itself with its own func constraints, timed as the final timing does
        set corners [list $corner]
        open_stage_corners 6_final
        set ::clock_tree_built 1
        read_spef -corner $corner $out/6_final.spef
        read_mode_constraints func

        # written under a new name first, so that a session that stops leaves no figures behind
        file delete -force $work/block_$corner.tcl
        set channel [open $work/block_$corner.tcl.new w]
        puts $channel [list set block_slacks(derated) [port_slacks]]

        # The register that each clock's port budgets count from, and its early and late arrival after the clock
        # pin without derates, since the top derates its own tree. The model's arcs start at the pin with an ideal
        # edge, so the port's driving cell, which the timer puts on the port's wire, is taken off at the port net's
        # one load.
        unset_timing_derate
        set references {}
        foreach {key pin} [array get ::clock_arrival::chosen] {
            lassign [split $key ,] clock label
            if {[dict exists $references $clock] && [dict get $references $clock name] ne $label} {
                fail "the budgets of $clock count from two registers"
            }
            set loads [get_pins -of_objects [get_nets $clock] -filter "direction == input"]
            if {[llength $loads] != 1} {
                fail "the $clock port drives [llength $loads] pins, not one buffer"
            }
            dict set references $clock name $label
            foreach side {min max} {
                dict set references $clock $side [expr {[pin_arrival [get_pins $label] $side] - [pin_arrival $loads $side]}]
            }
            report [format "%s %s: budgets count from %s, %.1f ps early and %.1f ps late after the clock pin" \
                $corner $clock $label [dict get $references $clock min] [dict get $references $clock max]]
        }
        foreach clock {clk hclk} {
            if {![dict exists $references $clock]} {
                fail "no port budget of $clock counts from a register"
            }
        }
        puts $channel [list set references $references]
        puts $channel [list set block_slacks(nominal) [port_slacks]]
        close $channel
        file rename -force $work/block_$corner.tcl.new $work/block_$corner.tcl
        report "block figures written to $work/block_$corner.tcl"
    }
    top {
        set block_figures $work/block_$corner.tcl
        if {![file exists $block_figures]} {
            fail "$block_figures is missing, so the block's own slacks were not measured"
        }
        source $block_figures

        # the abstract and this corner's model, with the kit cells of the chip's own tree and registers
        set views $::env(TOP_VIEWS)
        set library [expr {[info exists ::env(TOP_LIBRARY)] ? $::env(TOP_LIBRARY) : "$views/${design}_$corner.lib"}]
        read_lef $kit_tech_lef
        foreach lef [kit_cell_lefs L] {
            read_lef $lef
        }
        read_lef $views/$design.lef
        source $kit_dir/liberty_suppressions.tcl
        foreach lib [concat [kit_cell_libs $corner L] [kit_macro_libs $macro_masters]] {
            read_liberty $lib
        }
        read_liberty $library

        # the block's ports from its netlist, each fed straight from a port of the top but the clocks
        set names {}
        set declarations {}
        set connections {}
        set channel [open $views/$design.v]
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
                lappend names $name
                lappend declarations "  $direction $range $name;"
                if {$name ni {clk hclk}} {
                    lappend connections ".$name\($name\)"
                }
            }
            if {[string match "*endmodule*" $line]} break
        }
        close $channel
        if {[llength $names] < 3} {
            fail "no ports found in $views/$design.v"
        }

        # A modelled chip tree: each clock reaches the block's pin through one buffer and the chip's own register
        # through another, later by the insertion delay that the block's budgets count from.
        set top $work/top_$corner.v
        set channel [open $top w]
        puts $channel "module read_top ([join $names {, }]);"
        puts $channel [join $declarations \n]
        foreach {clock register} {clk compute hclk fabric} {
            puts $channel "  wire ${clock}_block, ${clock}_registers, ${register}_state;"
            puts $channel "  BUFx12_ASAP7_75t_L ${clock}_to_block (.A($clock), .Y(${clock}_block));"
            puts $channel "  BUFx12_ASAP7_75t_L ${clock}_to_registers (.A($clock), .Y(${clock}_registers));"
            puts $channel "  DFFHQNx1_ASAP7_75t_L ${register}_register (.CLK(${clock}_registers), .D(${register}_state), .QN(${register}_state));"
            lappend connections ".$clock\(${clock}_block\)"
        }
        puts $channel "  $design block ([join $connections {, }]);"
        puts $channel "endmodule"
        close $channel
        read_verilog $top
        link_design read_top

        # The branch to the block stands for the chip's trunk, and its delay cancels.
        set trunk 50.0
        foreach clock {clk hclk} {
            set_assigned_delay -cell -from ${clock}_to_block/A -to ${clock}_to_block/Y $trunk
            foreach side {min max} {
                set insertion [dict get $references $clock $side]
                if {[info exists ::env(TOP_FLAT_TREE)]} {
                    set insertion 0.0
                }
                set_assigned_delay -cell -$side -from ${clock}_to_registers/A -to ${clock}_to_registers/Y \
                    [expr {$trunk + $insertion}]
                report [format "%s %s: chip tree %.1f ps to the block's pin, %.1f ps %s to the chip's registers" \
                    $corner $clock $trunk [expr {$trunk + $insertion}] [expr {$side eq "min" ? "early" : "late"}]]
            }
        }

        # the block's own func constraint files, with the top's registers as the reference for every budget
        set ::clock_tree_built 1
        read_mode_constraints func
        foreach {clock register} {clk compute hclk fabric} {
            set labels [lmap key [array names ::clock_arrival::chosen $clock,*] { lindex [split $key ,] 1 }]
            if {$labels ne [list ${register}_register/CLK]} {
                fail "the budgets of $clock count from $labels, not from ${register}_register/CLK"
            }
        }
        # The model's clock tree arcs show here as internal latency, which no check adds.
        report_clock_latency -include_internal_latency -digits 1

        # each port's slack against the block's own, first with the constraints' derates and then without
        set faults [compare_slacks derated [port_slacks]]
        unset_timing_derate
        lappend faults {*}[compare_slacks nominal [port_slacks]]
        if {[llength $faults]} {
            fail "[llength $faults] port groups differ from the block by more than the tolerance, first [lindex $faults 0]"
        }
    }
    default {
        fail "no step $step"
    }
}
puts "PASS read-top $step $corner"

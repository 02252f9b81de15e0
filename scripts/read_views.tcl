set block $::env(BLOCK)
source flow/lib/kit.tcl
source flow/$block/setup.tcl

set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set step $::env(VIEWS_STEP)
set lef_file [expr {[info exists ::env(VIEWS_LEF)] ? $::env(VIEWS_LEF) : "$views/$design.lef"}]
file mkdir $work

proc report {text} {
    puts "read-views: $text"
}

proc fail {message} {
    puts "FAIL read-views $::step: $message"
    exit 1
}

# ports of the hand-off netlist, one name a bit, with their directions
proc netlist_ports {file} {
    set ports {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;} $line -> direction high low name]} {
            if {$high eq ""} {
                dict set ports $name $direction
            } else {
                for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
        }
        if {[string match "*endmodule*" $line]} break
    }
    close $channel
    return $ports
}

proc compare_names {what expected found} {
    set missing [lmap name $expected { expr {$name in $found ? [continue] : $name} }]
    set extra [lmap name $found { expr {$name in $expected ? [continue] : $name} }]
    if {[llength $missing] || [llength $extra]} {
        fail "$what: missing [llength $missing] ([lrange $missing 0 7]), extra [llength $extra] ([lrange $extra 0 7])"
    }
}

# the kit's cells and memories at one corner, and the hand-off netlist linked on them
proc read_netlist {corner} {
    global kit_tech_lef kit_dir flavours macro_masters views design
    read_lef $kit_tech_lef
    foreach lef [concat [kit_cell_lefs $flavours] [kit_macro_lefs $macro_masters]] {
        read_lef $lef
    }
    source $kit_dir/liberty_suppressions.tcl
    foreach lib [concat [kit_cell_libs $corner $flavours] [kit_macro_libs $macro_masters]] {
        read_liberty $lib
    }
    read_verilog $views/$design.v
    link_design $design
}

# one mode's constraints with every query strict
proc read_strict_sdc {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query SDC_FILE [list $sdc]] {
            set found [::strict_QUERY {*}$args]
            if {![llength $found]} {
                ::fail "SDC_FILE: QUERY $args matches nothing"
            }
            return $found
        }]
    }
    puts "read_sdc $sdc begins"
    if {[catch {read_sdc $sdc} message]} {
        fail "$sdc: $message"
    }
    puts "read_sdc $sdc ends"
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
}

# the worst setup or hold slack that the flow's final timing report gives for its corner, in ps
proc flow_slack {report corner kind} {
    if {![file readable $report]} {
        fail "no final timing report $report"
    }
    set channel [open $report]
    set found [regexp -all -inline -line "^$corner $kind WNS (\\S+) ps TNS \\S+ ps\$" [read $channel]]
    close $channel
    if {[llength $found] != 2} {
        fail "$report: [expr {[llength $found] / 2}] lines of $corner $kind WNS, where one is expected"
    }
    set figure [lindex $found 1]
    if {![string is double -strict $figure]} {
        fail "$report: $corner $kind WNS '$figure' is not a number"
    }
    return $figure
}

set ports [netlist_ports $views/$design.v]
if {![dict size $ports]} {
    fail "no ports found in $views/$design.v"
}
report "netlist $views/$design.v: [dict size $ports] port bits"

switch $step {
    top {
        # the block as the chip sees it: abstract and one corner's timing model
        set corner $::env(VIEWS_CORNER)
        read_lef $kit_tech_lef
        foreach lef [kit_cell_lefs L] {
            read_lef $lef
        }
        read_lef $lef_file
        source $kit_dir/liberty_suppressions.tcl
        foreach lib [kit_cell_libs $corner L] {
            read_liberty $lib
        }
        read_liberty $views/${design}_$corner.lib

        # abstract against the netlist's ports, with the supplies on M9 and obstructions
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL"} {
            fail "$lef_file has no macro $design"
        }
        set signals {}
        set supplies {}
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            if {[$mterm getSigType] in {POWER GROUND}} {
                set layers [lsort -unique [concat {*}[lmap pin [$mterm getMPins] {
                    lmap box [$pin getGeometry] { [$box getTechLayer] getName }
                }]]]
                dict set supplies $name $layers
            } else {
                lappend signals $name
                set expected [string tolower [$mterm getIoType]]
                if {[dict exists $ports $name] && $expected ne [dict get $ports $name]} {
                    fail "abstract pin $name is $expected, the netlist's port is [dict get $ports $name]"
                }
            }
        }
        compare_names "abstract pins against the netlist's ports" [dict keys $ports] $signals
        foreach supply {VDD VSS} {
            if {![dict exists $supplies $supply] || [dict get $supplies $supply] ne "M9"} {
                fail "abstract supply $supply is not on M9 alone: [expr {[dict exists $supplies $supply] ? [dict get $supplies $supply] : {missing}}]"
            }
        }
        set obstructions [$master getObstructions]
        set obstruction_layers [lsort -unique [lmap box $obstructions { [$box getTechLayer] getName }]]
        if {![llength $obstructions]} {
            fail "abstract has no obstructions"
        }
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        report [format "abstract %s: %s, %.3f x %.3f um, %d signal pins, VDD and VSS on M9, %d obstructions on %s" \
            $lef_file [$master getType] [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
            [llength $signals] [llength $obstructions] [join $obstruction_layers {, }]]

        # timing model against the netlist's ports
        set library_pins [lmap pin [get_lib_pins ${design}_$corner/$design/*] { get_name $pin }]
        set library_pins [lmap name $library_pins {
            expr {$name in {VDD VSS} || [lsearch -glob $library_pins "$name\\\[*"] >= 0 ? [continue] : $name}
        }]
        compare_names "timing model pins at $corner against the netlist's ports" [dict keys $ports] $library_pins
        report "timing model $views/${design}_$corner.lib: [llength $library_pins] pins"

        # a tiny top: one flop into smp_valid and one out of res_valid, both on clk
        set top $work/top_$corner.v
        set channel [open $top w]
        puts $channel "module views_top (clk, hclk, sample_in, result_out);"
        puts $channel "  input clk, hclk, sample_in;"
        puts $channel "  output result_out;"
        puts $channel "  wire sample, result;"
        puts $channel "  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk), .D(sample_in), .QN(sample));"
        puts $channel "  $design block (.clk(clk), .hclk(hclk), .smp_valid(sample), .res_valid(result));"
        puts $channel "  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk), .D(result), .QN(result_out));"
        puts $channel "endmodule"
        close $channel
        read_verilog $top
        link_design views_top

        # the block 20 um in from the south-west corner, each flop 5 um outside the block at the height of its pin
        set margin 20.0
        set width [expr {double([$master getWidth]) / $dbu}]
        set height [expr {double([$master getHeight]) / $dbu}]
        initialize_floorplan -site $kit_site -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
            -core_area [list 1 1 [expr {$width + 2 * $margin - 1}] [expr {$height + 2 * $margin - 1}]]
        set chip [ord::get_db_block]
        set instance [$chip findInst block]
        $instance setOrigin [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
        $instance setPlacementStatus FIRM
        foreach {flop pin side} {launch smp_valid west capture res_valid east} {
            set box [[$instance findITerm $pin] getBBox]
            set x [expr {$side eq "west" ? $margin - 5 : $margin + $width + 3}]
            [$chip findInst $flop] setLocation [expr {round($x * $dbu)}] [expr {([$box yMin] + [$box yMax]) / 2}]
            [$chip findInst $flop] setPlacementStatus PLACED
        }
        detailed_placement
        check_placement
        source $kit_dir/setRC.tcl
        estimate_parasitics -placement

        # An ideal clock here only shows that both paths are timed through the model. The models' port arcs count
        # from the block's clock pin, and make check-views-top compares them with the block under a propagated clock.
        create_clock -name clk -period 888.889 [get_ports clk]
        report "top $top: block at ($margin, $margin) um, ideal clk at the block and at the top's flops"
        foreach {pin kind} {block/smp_valid input block/res_valid output} {
            foreach side {max min} {
                set paths [find_timing_paths -path_delay $side -through [get_pins $pin]]
                if {![llength $paths]} {
                    fail "no $side path through $pin at $corner"
                }
                set slack [get_property [lindex $paths 0] slack]
                if {abs($slack) > 1e20} {
                    fail "the $side path through $pin is unconstrained at $corner"
                }
                report [format "%s %s %s: %s slack %.1f ps" $corner $kind $pin [expr {$side eq "max" ? "setup" : "hold"}] $slack]
                # A miss here is the chip's to mend, so it is shown in full and does not fail the reading.
                if {$slack < 0} {
                    report_checks -path_delay $side -through [get_pins $pin] -format full_clock_expanded -digits 1
                }
            }
        }
    }
    mode {
        # one mode's constraints on the final netlist, every query strict
        set mode $::env(VIEWS_MODE)
        set sdc [expr {[info exists ::env(VIEWS_SDC)] ? $::env(VIEWS_SDC) : "$views/${design}_$mode.sdc"}]
        read_netlist SS
        read_strict_sdc $sdc
        report "$sdc: [llength [all_clocks]] clocks ([lmap clock [all_clocks] { get_name $clock }]), no query matching nothing"
    }
    timing {
        # The block alone against one mode's hand-off SDC at one corner, read after the SPEF as the final timing reads
        # its own constraints, must give the flow's worst setup and hold within 1 ps.
        set mode $::env(VIEWS_MODE)
        set corner $::env(VIEWS_CORNER)
        set sdc [expr {[info exists ::env(VIEWS_SDC)] ? $::env(VIEWS_SDC) : "$views/${design}_$mode.sdc"}]
        set report $::env(VIEWS_REPORTS)/timing_final_${mode}_$corner.txt
        set flow_setup [flow_slack $report $corner setup]
        set flow_hold [flow_slack $report $corner hold]
        read_netlist $corner
        read_spef $views/$design.spef
        read_strict_sdc $sdc
        set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
        report [format "%s at %s against %s: setup WNS %.1f ps, hold WNS %.1f ps; the flow's final timing: setup WNS %.1f ps, hold WNS %.1f ps" \
            $mode $corner [file tail $sdc] $setup $hold $flow_setup $flow_hold]
        set faults {}
        foreach {kind figure flow_figure} [list setup $setup $flow_setup hold $hold $flow_hold] {
            if {abs($figure) > 1e6 || abs($figure - $flow_figure) > 1.0} {
                lappend faults [format "%s WNS %.1f ps against the flow's %.1f ps" $kind $figure $flow_figure]
            }
        }
        if {[llength $faults]} {
            report_checks -path_delay max -format full_clock_expanded -digits 1
            report_checks -path_delay min -format full_clock_expanded -digits 1
            fail "$mode at $corner differs by more than 1 ps: [join $faults {, }]"
        }
    }
    parasitics {
        # Every driver whose net reaches another pin or a port must have the SPEF's parasitics, since the router drew
        # a wire for it. A driver with no such net has no wire to extract and is listed with its cause.
        set spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : "$views/$design.spef"}]
        read_netlist SS
        puts "read_spef $spef begins"
        read_spef $spef
        puts "read_spef $spef ends"
        set listing $work/parasitics_unannotated.txt
        report_parasitic_annotation -report_unannotated > $listing
        set channel [open $listing]
        set lines [split [string trim [read $channel]] \n]
        close $channel
        set section ""
        set counts {}
        set drivers {unannotated {} partial {}}
        foreach line $lines {
            if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
                set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
                dict set counts $section $count
            } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
                dict lappend drivers $section $name
            } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
                # a load of the partly annotated driver above
            } else {
                fail "$listing: unread line '$line'"
            }
        }
        foreach section {unannotated partial} {
            if {![dict exists $counts $section] || [dict get $counts $section] != [llength [dict get $drivers $section]]} {
                fail "$listing: the $section count and its list disagree"
            }
        }
        if {[llength [dict get $drivers partial]]} {
            fail "[llength [dict get $drivers partial]] drivers partly annotated, such as [lrange [dict get $drivers partial] 0 4]"
        }
        set wired {}
        set causes {}
        set channel [open $work/parasitics_causes.txt w]
        foreach name [dict get $drivers unannotated] {
            set pin [get_pins -quiet $name]
            set port [expr {[llength $pin] ? {} : [get_ports -quiet $name]}]
            if {![llength $pin] && ![llength $port]} {
                fail "unannotated driver $name is neither a pin nor a port of the netlist"
            }
            # the pin's own net is NULL where the pin is left open
            set net [expr {[llength $pin] ? [$pin net] : [get_nets -quiet $name]}]
            if {$net eq "NULL"} {
                set net {}
            }
            set others 0
            if {[llength $net]} {
                set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
            }
            if {$others > 0} {
                lappend wired $name
                continue
            }
            set cell [expr {[llength $pin] ? [get_property [get_cells -of_objects $pin] ref_name] : "port"}]
            if {[llength $port]} {
                set cause "input port that no cell reads"
            } elseif {![llength $net]} {
                set cause "cell output left open"
            } elseif {[string match fake* $cell]} {
                set cause "memory output that no cell reads"
            } else {
                set cause "cell output whose net has no load"
            }
            dict incr causes $cause
            puts $channel "$name $cell: $cause"
        }
        close $channel
        if {[llength $wired]} {
            fail "unannotated drivers with a wire: [llength $wired] ([lrange $wired 0 4])"
        }
        report "$spef on $views/$design.v: [dict get $counts unannotated] drivers unannotated, none with a wire, none partly annotated"
        dict for {cause count} $causes {
            report "  $count: $cause"
        }
    }
    netlist {
        # The netlist with supplies is linked against the abstracts alone, since the memories' Liberty has no supply pins.
        read_lef $kit_tech_lef
        foreach lef [concat [kit_cell_lefs $flavours] [kit_macro_lefs $macro_masters]] {
            read_lef $lef
        }
        read_verilog $views/${design}_pg.v
        link_design $design
        set loose 0
        set count 0
        foreach inst [[ord::get_db_block] getInsts] {
            incr count
            foreach supply {VDD VSS} {
                set iterm [$inst findITerm $supply]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $supply} {
                    incr loose
                }
            }
        }
        if {$loose} {
            fail "$loose supply pins of the $count instances in ${design}_pg.v are not on VDD or VSS"
        }
        report "netlist $views/${design}_pg.v: $count instances, each with VDD and VSS on the block's own nets"
    }
    default {
        fail "no step $step"
    }
}
puts "PASS read-views $step"

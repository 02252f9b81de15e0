# Setup is repaired at SS and hold at SS and FF. The memories' typical view stands in at both corners.
set corners {SS FF}

proc open_stage_corners {name} {
    global out flavours macro_masters kit_dir corners
    define_corners {*}$corners
    source $kit_dir/liberty_suppressions.tcl
    foreach corner $corners {
        foreach lib [concat [kit_cell_libs $corner $flavours] [kit_macro_libs $macro_masters]] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $out/$name.odb
}

# The flow times func with scan_en free, so that the shift paths from each QN to the next scan input get their hold
# repair here. Sign-off holds scan_en constant in each mode, so its own setup paths, budgeted for func against both
# clocks and bounded again by the crossings, are never timed there and are cut here.
proc read_flow_constraints {} {
    read_mode_constraints func
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

proc report_stage_timing {name} {
    global out corners
    set report $out/reports/timing_$name.txt
    set summary {}
    file delete -force $report
    foreach corner $corners {
        report_checks -scenes $corner -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
            -format end -digits 1 >> $report
        report_checks -scenes $corner -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
            -format end -digits 1 >> $report
        report_checks -scenes $corner -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
        report_checks -scenes $corner -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
        foreach side {max min} {
            set wns [sta::worst_slack -corner $corner -$side]
            set tns [sta::total_negative_slack -corner $corner -$side]
            set kind [expr {$side eq "max" ? "setup" : "hold"}]
            lappend summary [format "%s %s WNS %.1f ps TNS %.1f ps" $corner $kind $wns $tns]
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
    set channel [open $report a]
    puts $channel [join $summary \n]
    close $channel
    puts "timing at $name: [join $summary {, }]"
}

# every pin of a clock's tree below its port: buffers, clock gates, and the clock pins of flops and memories
proc clock_tree_pins {port} {
    set pins {}
    set nets [list [[[block_db] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                lappend pins [list $inst $pin]
                if {[$iterm isOutputSignal]} continue
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV)} $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[regexp {^ICG} $master] && $pin eq "CLK"} {
                    lappend next [[$inst findITerm GCLK] getNet]
                }
            }
        }
        set nets [lmap net $next { expr {$net eq "NULL" ? [continue] : $net} }]
    }
    return $pins
}

proc sta_pin {inst pin} {
    return [get_pins -quiet "[$inst getName]/$pin"]
}

# insertion delay, spread of the sinks' arrivals and clock slew, with the worst distance from a clock gate to
# the flops that it clocks
proc report_clock_tree {name} {
    global out corners
    set report [open $out/reports/clock_$name.txt w]
    foreach clock {clk hclk} {
        set tree [clock_tree_pins $clock]
        set slews {}
        set arrivals {}
        set over 0
        set gates {}
        foreach item $tree {
            lassign $item inst pin
            set sta [sta_pin $inst $pin]
            if {![llength $sta]} continue
            set slew [get_property $sta slew_max]
            lappend slews $slew
            if {$slew > 60.0} {
                incr over
                puts $report [format "  slew %.1f ps at %s/%s" $slew [$inst getName] $pin]
            }
            set master [$inst getMaster]
            if {[$master isBlock] || ([string match SDF* [$master getName]] && $pin eq "CLK")} {
                lappend arrivals [get_property $sta arrival_max_rise]
            }
            if {[string match ICG* [$master getName]] && $pin eq "CLK"} {
                lappend gates $inst
            }
        }
        set means [lmap corner $corners { format "%s %.1f ps" $corner [mean_clock_arrival $clock $corner] }]
        set line [format "%s: %d sinks, mean arrival %s, sink arrivals at the slow corner %.1f to %.1f ps, worst clock slew %.1f ps, %d pins over 60 ps" \
            $clock [llength $arrivals] [join $means {, }] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [tcl::mathfunc::max {*}$slews] $over]
        puts $report $line
        puts "clock tree at $name: $line"
        foreach gate $gates {
            set xs {}
            set ys {}
            foreach item [gated_flops $gate] {
                lassign [[lindex $item 0] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
            if {![llength $xs]} continue
            lassign [$gate getLocation] gate_x gate_y
            set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            puts $report [format "  gate %s: %d flops, %.1f um from their centre" [$gate getName] [llength $xs] \
                [microns [expr {abs($gate_x - $centre_x) + abs($gate_y - $centre_y)}]]]
        }
    }
    close $report
    report_clock_skew -setup -digits 1 >> $out/reports/clock_$name.txt
    report_clock_latency -digits 1 >> $out/reports/clock_$name.txt
}

# the flops below a clock gate
proc gated_flops {gate} {
    set flops {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV)} $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[string match SDF* $master]} {
                    lappend flops [list $inst CLK]
                }
            }
        }
        set nets [lmap net $next { expr {$net eq "NULL" ? [continue] : $net} }]
    }
    return $flops
}

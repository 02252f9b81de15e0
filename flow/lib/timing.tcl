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

# Insertion delay, the spread of the sinks' arrivals and clock slew, with each clock gate's distance from the
# flops that it clocks. report_clock_skew is left out, since it aborts on a tree with inserted repeaters.
proc report_clock_tree {name} {
    global out corners
    set report [open $out/reports/clock_$name.txt w]
    foreach clock {clk hclk} {
        set tree [clock_tree_pins $clock]
        set slews {}
        set arrivals {}
        set over 0
        set untimed 0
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
                set arrival [get_property $sta arrival_max_rise]
                if {abs($arrival) < 1e20} {
                    lappend arrivals $arrival
                } else {
                    incr untimed
                }
            }
            if {[string match ICG* [$master getName]] && $pin eq "CLK"} {
                lappend gates $inst
            }
        }
        set means [lmap corner $corners { format "%s %.1f ps" $corner [mean_clock_arrival $clock $corner] }]
        set line [format "%s: %d sinks, mean arrival %s, sink arrivals at the slow corner %.1f to %.1f ps, worst clock slew %.1f ps, %d pins over 60 ps" \
            $clock [llength $arrivals] [join $means {, }] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [tcl::mathfunc::max {*}$slews] $over]
        # OpenSTA passes no edge through a clock gate whose test enable is held high, as in shift
        if {$untimed} {
            append line ", $untimed sinks untimed behind held clock gates"
        }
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

# A clock buffer made in the database. The resizer's insert_buffer aborts on a tree once global route parasitics
# are in use, so the tree's own buffers are made this way throughout.
proc add_clock_buffer {net loads master x y name} {
    set cell [[ord::get_db] findMaster $master]
    set buffer [odb::dbInst_create [block_db] $cell $name]
    set output [odb::dbNet_create [block_db] [string map {clkbuf clknet} $name]]
    $output setSigType CLOCK
    foreach item $loads {
        set iterm [[lindex $item 0] findITerm [lindex $item 1]]
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# A copy of a clock driver beside a share of its loads, its inputs on the driver's input nets, so that those loads
# keep their level in the tree.
proc split_clock_driver {inst loads name} {
    set master [$inst getMaster]
    set copy [odb::dbInst_create [block_db] $master $name]
    set output [odb::dbNet_create [block_db] [string map {clkbuf clknet} $name]]
    $output setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    foreach iterm [$copy getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    foreach item $loads {
        set iterm [[lindex $item 0] findITerm [lindex $item 1]]
        $iterm disconnect
        $iterm connect $output
    }
    set xs [lmap item $loads { lindex [centre [[lindex $item 0] getBBox]] 0 }]
    set ys [lmap item $loads { lindex [centre [[lindex $item 0] getBBox]] 1 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    return $copy
}

# The tree builder does not hold the SDC's clock slew limit, so each driver in a tree whose pins see more than the
# limit is upsized along its list, and a clock port gets a buffer beside its pin. A driver at the top of its list
# gets a repeater halfway to the loads that see the slow edge where they lie far off. Where they lie near, or are
# all of its loads, a net of many loads is split in two along its longer side, and the half that lies further from
# the driver gets a copy of the driver, so that no load changes its level in the tree.
proc repair_clock_slew {limit sizes} {
    set largest [lindex $sizes 0 end]
    for {set pass 0} {$pass < 6} {incr pass} {
        estimate_parasitics -placement
        set slow {}
        foreach clock {clk hclk} {
            foreach item [clock_tree_pins $clock] {
                lassign $item inst pin
                if {[get_property [sta_pin $inst $pin] slew_max] <= $limit} continue
                dict lappend slow [[[$inst findITerm $pin] getNet] getName] $item
            }
        }
        if {![dict size $slow]} {
            return
        }
        dict for {name items} $slow {
            set net [[block_db] findNet $name]
            set driver [net_driver $net]
            if {$driver ne "NULL"} {
                set inst [$driver getInst]
                set master [[$inst getMaster] getName]
                set upsized 0
                foreach list $sizes {
                    set index [lsearch -exact $list $master]
                    if {$index >= 0 && $index < [llength $list] - 1} {
                        $inst swapMaster [[ord::get_db] findMaster [lindex $list [expr {$index + 1}]]]
                        puts "clock slew: [$inst getName] upsized from $master to [lindex $list [expr {$index + 1}]]"
                        set upsized 1
                    }
                }
                if {$upsized} continue
                lassign [centre [$inst getBBox]] from_x from_y
            } else {
                set port [lindex [$net getBTerms] 0]
                lassign [centre [$port getBBox]] x y
                set loads [lmap iterm [$net getITerms] { list [$iterm getInst] [[$iterm getMTerm] getName] }]
                add_clock_buffer $net $loads $largest $x $y clkbuf_port_[$port getName]
                puts "clock slew: port [$port getName] buffered beside its pin"
                continue
            }
            set all [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [list [$iterm getInst] [[$iterm getMTerm] getName]] : [continue]} }]
            set loads [lmap item $items { expr {[[[lindex $item 0] findITerm [lindex $item 1]] isInputSignal] ? $item : [continue]} }]
            if {![llength $loads]} {
                set loads $all
            }
            set xs [lmap item $loads { lindex [centre [[lindex $item 0] getBBox]] 0 }]
            set ys [lmap item $loads { lindex [centre [[lindex $item 0] getBBox]] 1 }]
            set to_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set to_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            if {[llength $loads] < [llength $all] && abs($to_x - $from_x) + abs($to_y - $from_y) >= [dbu $::clock_repeater_distance]} {
                set x [expr {($from_x + $to_x) / 2}]
                set y [expr {($from_y + $to_y) / 2}]
                set index 0
                while {[[block_db] findInst clkbuf_repeater_$index] ne "NULL"} {
                    incr index
                }
                add_clock_buffer $net $loads $largest $x $y clkbuf_repeater_$index
                puts [format "clock slew: %s gets a repeater at (%.1f, %.1f) um for %d loads" $name [microns $x] [microns $y] [llength $loads]]
                continue
            }
            # split along the longer side of the loads' box, at the median
            set xs [lmap item $all { lindex [centre [[lindex $item 0] getBBox]] 0 }]
            set ys [lmap item $all { lindex [centre [[lindex $item 0] getBBox]] 1 }]
            set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
            set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set axis [expr {$width >= $height ? 0 : 1}]
            set sorted [lsort -integer -index 1 [lmap item $all { list $item [lindex [centre [[lindex $item 0] getBBox]] $axis] }]]
            set half [expr {[llength $sorted] / 2}]
            set low [lmap pair [lrange $sorted 0 [expr {$half - 1}]] { lindex $pair 0 }]
            set high [lmap pair [lrange $sorted $half end] { lindex $pair 0 }]
            set middle [lindex $sorted $half 1]

            # A net of few loads that is slow has a slow input or a long wire. Where four or more loads spread wider
            # than two repeater distances, each half of them gets a repeater at its centre, so that all keep one level.
            if {[llength $all] < $::clock_split_loads} {
                if {[llength $all] < 4 || max($width, $height) < [dbu [expr {2 * $::clock_repeater_distance}]]} continue
                foreach part [list $low $high] {
                    set part_x [expr {[tcl::mathop::+ {*}[lmap item $part { lindex [centre [[lindex $item 0] getBBox]] 0 }]] / [llength $part]}]
                    set part_y [expr {[tcl::mathop::+ {*}[lmap item $part { lindex [centre [[lindex $item 0] getBBox]] 1 }]] / [llength $part]}]
                    set index 0
                    while {[[block_db] findInst clkbuf_repeater_$index] ne "NULL"} {
                        incr index
                    }
                    add_clock_buffer $net $part $largest $part_x $part_y clkbuf_repeater_$index
                }
                puts [format "clock slew: %s gets a repeater for each half of its %d loads" $name [llength $all]]
                continue
            }
            set far [expr {[lindex [list $from_x $from_y] $axis] < $middle ? $high : $low}]
            set index 0
            while {[[block_db] findInst clkbuf_split_$index] ne "NULL"} {
                incr index
            }
            split_clock_driver $inst $far clkbuf_split_$index
            puts [format "clock slew: %s split, %d of its %d loads to a copy of %s" $name [llength $far] [llength $all] [$inst getName]]
        }
        detailed_placement
    }
}

set block $::env(BLOCK)
set out $::env(FLOW_OUT)
source flow/lib/kit.tcl
source flow/$block/setup.tcl
file mkdir $out/reports

proc read_views {} {
    global kit_tech_lef flavours macro_masters
    read_lef $kit_tech_lef
    foreach lef [concat [kit_cell_lefs $flavours] [kit_macro_lefs $macro_masters]] {
        read_lef $lef
    }
    read_libraries
}

# slow corner only: the flow times func at SS
proc read_libraries {} {
    global flavours macro_masters kit_dir
    source $kit_dir/liberty_suppressions.tcl
    foreach lib [concat [kit_cell_libs SS $flavours] [kit_macro_libs $macro_masters]] {
        read_liberty $lib
    }
}

proc open_stage {name} {
    global out
    read_libraries
    read_db $out/$name.odb
}

proc save_stage {name} {
    global out
    write_db $out/$name.odb
}

proc block_db {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block_db] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block_db] getDbUnitsPerMicron])}]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A constraint that names nothing is an error here, not a warning: the SDC must match the flat netlist.
proc read_mode_constraints {mode} {
    global mode_sdc
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "SDC: QUERY $args matches nothing"
            }
            return $found
        }]
    }
    try {
        foreach file $mode_sdc($mode) {
            read_sdc $file
        }
    } finally {
        foreach query $queries {
            rename ::$query {}
            rename ::strict_$query ::$query
        }
    }
}

# The timer lists an endpoint whose only check is a set_max_delay with its hold cut (an asynchronous input)
# as unconstrained, so such an endpoint passes when its setup slack is finite.
proc check_constraints {mode} {
    global out
    set report $out/reports/check_setup_$mode.txt
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
    set channel [open $report]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set faults {}
    set section ""
    foreach line $lines {
        if {![string match "  *" $line]} {
            set section $line
            if {![string match "*unconstrained endpoint*" $section]} {
                lappend faults $section
            }
            continue
        }
        set name [string trim $line]
        if {[string match "*unconstrained endpoint*" $section]} {
            set object [get_pins -quiet $name]
            if {![llength $object]} {
                set object [get_ports -quiet $name]
            }
            if {[llength $object] && abs([get_property $object slack_max]) < 1e20} continue
        }
        lappend faults "$name ($section)"
    }
    if {[llength $faults]} {
        error "constraints of mode $mode:\n[join $faults \n]"
    }
}

# Memories lie inside the core, on the grid, in an orientation that keeps their M4 pins horizontal, and apart.
proc check_macros {} {
    set core [[block_db] getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set faults {}
    foreach inst [[block_db] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            lappend faults "$name is not placed"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            lappend faults "$name is turned [$inst getOrient], which stands its M4 pins upright"
        }
        if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        if {$x1 % $grid || $y1 % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other ox1 oy1 ox2 oy2} $boxes {
            if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $x1 $y1 $x2 $y2
    }
    if {[llength $faults]} {
        error "illegal macros:\n[join $faults \n]"
    }
}

# Every supply pin is on VDD or VSS, and both nets form one grid. Before legalisation, cells sit off their rails,
# so only the grid's own shapes are traced.
proc check_supplies {{legal 1}} {
    set loose {}
    foreach inst [[block_db] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        error "[llength $loose] supply pins are unconnected, such as [lrange $loose 0 4]"
    }
    foreach net {VDD VSS} {
        if {$legal} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
}

proc report_placed_timing {name} {
    global out
    estimate_parasitics -placement
    set report $out/reports/timing_$name.txt
    report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $report
    report_checks -path_delay max -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
    report_tns -digits 1 >> $report
    report_wns -digits 1 >> $report
    report_worst_slack -max -digits 1 >> $report
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    puts [format "timing at %s: WNS %.1f ps, TNS %.1f ps" $name $wns $tns]
}

proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} {
            return $site
        }
    }
    error "no site $name"
}

set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "zalau_dce"}]
set input $::env(CHECK_INPUT)
source flow/lib/kit.tcl
source flow/$block_name/setup.tcl

set passed 0
set failed 0
proc verdict {name faults detail} {
    global passed failed
    if {[llength $faults]} {
        incr failed
        puts "FAIL $name ([llength $faults]):"
        foreach fault [lrange $faults 0 9] {
            puts "    $fault"
        }
    } else {
        incr passed
        puts "PASS $name: $detail"
    }
}

# the layout, from a database or a DEF
if {[file extension $input] eq ".def"} {
    read_lef $kit_tech_lef
    foreach lef [concat [kit_cell_lefs $flavours] [kit_macro_lefs $macro_masters]] {
        read_lef $lef
    }
    read_def $input
} else {
    read_db $input
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
proc um {dbu} {
    global unit
    return [expr {double($dbu) / $unit}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set keepout [list [expr {[$die xMax] - round($keepout_size * $unit)}] [$die yMin] [$die xMax] [expr {[$die yMin] + round($keepout_size * $unit)}]]
proc overlaps {x1 y1 x2 y2} {
    global keepout
    lassign $keepout kx1 ky1 kx2 ky2
    return [expr {$x1 < $kx2 && $kx1 < $x2 && $y1 < $ky2 && $ky1 < $y2}]
}

proc physical_only {master} {
    return [expr {[string match "CORE_WELLTAP" [$master getType]] || [string match "ENDCAP*" [$master getType]] ||
                  [string match "CORE_SPACER" [$master getType]] || [string match "TAPCELL*" [$master getName]] ||
                  [string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]}]
}

# outline: aspect ratio, and cells with their scan flops and the macros over the core less the keep-out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![physical_only $master]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign $keepout kx1 ky1 kx2 ky2
set keepout_in_core [expr {max(0, [um [expr {min($kx2, [$core xMax]) - max($kx1, [$core xMin])}]]) *
                           max(0, [um [expr {min($ky2, [$core yMax]) - max($ky1, [$core yMin])}]])}]
set usable [expr {[um [$core dx]] * [um [$core dy]] - $keepout_in_core}]
set measured [expr {($cell_area + $macro_area) / $usable}]
set aspect [expr {$die_width / $die_height}]
set faults {}
if {abs($aspect - $aspect_ratio) > 0.005 * $aspect_ratio} {
    lappend faults [format "die %.3f x %.3f um is %.4f:1, not %.2f:1" $die_width $die_height $aspect $aspect_ratio]
}
# Global placement removes the synthesis buffers (1.1 points on this netlist) before adding its own, and repair may add
# up to ten points before the tree, so the placed figure may lie two points under the starting 53%.
if {$measured < $utilisation - 0.02 || $measured > $utilisation + 0.10} {
    lappend faults [format "utilisation %.2f%% lies outside %.0f%% less two to plus ten points" [expr {100 * $measured}] [expr {100 * $utilisation}]]
}
verdict outline $faults [format "die %.3f x %.3f um (%.4f:1), utilisation %.2f%%" $die_width $die_height $aspect [expr {100 * $measured}]]

# keep-out: no instance, no shape on M1 to M5, and the blockage and obstructions that hold it
set faults {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    set box [$inst getBBox]
    if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend faults "instance [$inst getName] lies in the keep-out"
    }
}

proc layers_of {box} {
    if {![$box isVia]} {
        return [[$box getTechLayer] getName]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [lsort -unique [lmap shape [$via getBoxes] { [$shape getTechLayer] getName }]]
}

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
            foreach layer [layers_of $box] {
                if {$layer in $keepout_layers} {
                    lappend faults "[$net getName] has a $layer shape in the keep-out"
                }
            }
        }
    }
}

# Signal wiring is traced segment by segment, each point in the database's order on its current layer.
proc wire_segments {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set layer ""
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last {}
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last]} {
                lassign $last x1 y1
                lassign $point x2 y2
                lappend segments [list $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
            } else {
                lappend segments [list $layer {*}$point {*}$point]
            }
            set last $point
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            # a via's metal shapes count; its cut lies between two of them
            foreach shape [$via getBoxes] {
                if {[[$shape getTechLayer] getType] ne "ROUTING"} continue
                if {[llength $last]} {
                    lappend segments [list [[$shape getTechLayer] getName] {*}$last {*}$last]
                }
            }
            set layer [[$via getTopLayer] getName]
        }
    }
    return $segments
}

set signal_segments {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    foreach segment [wire_segments [$net getWire]] {
        lappend signal_segments [list [$net getName] {*}$segment]
    }
}
foreach segment $signal_segments {
    lassign $segment net layer x1 y1 x2 y2
    if {$layer in $keepout_layers && [overlaps $x1 $y1 [expr {max($x2, $x1 + 1)}] [expr {max($y2, $y1 + 1)}]]} {
        lappend faults "$net has a $layer wire in the keep-out"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer in $keepout_layers && [overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend faults "pin [$bterm getName] lies on $layer in the keep-out"
            }
        }
    }
}

proc covers {box} {
    global keepout
    lassign $keepout kx1 ky1 kx2 ky2
    return [expr {[$box xMin] <= $kx1 && [$box yMin] <= $ky1 && [$box xMax] >= $kx2 && [$box yMax] >= $ky2}]
}
set blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox]]} {
        set blocked 1
    }
}
if {!$blocked} {
    lappend faults "no placement blockage covers the keep-out"
}
foreach layer $keepout_layers {
    set obstructed 0
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer && [covers [$obstruction getBBox]]} {
            set obstructed 1
        }
    }
    if {!$obstructed} {
        lappend faults "no $layer obstruction covers the keep-out"
    }
}
verdict keep-out $faults [format "%.0f x %.0f um clear of cells, pins and %s shapes, with blockage and obstructions" $keepout_size $keepout_size [join $keepout_layers ,]]

# pin sides by interface, and the layer that runs along each edge
set regions [dict create \
    west_middle [list left [expr {$die_height / 3}] [expr {2 * $die_height / 3}]] \
    east_upper [list right $result_pins_above $die_height] \
    north_west [list top 0 [expr {$die_width / 3}]] \
    south_west [list bottom 0 [expr {$die_width / 3}]]]
set faults {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set groups [lmap {group patterns} $pin_groups {
        expr {[llength [lmap pattern $patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]] ? $group : [continue]}
    }]
    if {[llength $groups] != 1} {
        lappend faults "port $name is in [llength $groups] pin groups"
        continue
    }
    lassign [dict get $regions [lindex $groups 0]] edge low high
    set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
    if {![llength $boxes]} {
        lappend faults "port $name has no pin"
        continue
    }
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        switch $edge {
            left { set on [expr {[$box xMin] == [$die xMin]}]; set along $y; set wanted $pin_layer_horizontal }
            right { set on [expr {[$box xMax] == [$die xMax]}]; set along $y; set wanted $pin_layer_horizontal }
            top { set on [expr {[$box yMax] == [$die yMax]}]; set along $x; set wanted $pin_layer_vertical }
            bottom { set on [expr {[$box yMin] == [$die yMin]}]; set along $x; set wanted $pin_layer_vertical }
        }
        if {!$on || $along < $low || $along > $high} {
            lappend faults [format "port %s at (%.3f, %.3f) is off the %s edge between %.1f and %.1f um" $name $x $y $edge $low $high]
        }
        if {$layer ne $wanted} {
            lappend faults "port $name is on $layer, not $wanted"
        }
    }
    incr counted
}
verdict pins $faults "$counted ports on their edges: samples and clock west middle, results east above $result_pins_above um, AHB-Lite north-west, scan south-west"

# memories: role and edge from the floorplan table, flush with the core edge, turned so the M4 pins stay horizontal,
# pin side facing the cells that they connect to, and a free channel along it
set roles {}
set faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    set matches [lmap {role role_master pattern} $macro_roles {
        expr {$master eq $role_master && [string match $pattern [string map {\\ {}} [$inst getName]]] ? $role : [continue]}
    }]
    if {[llength $matches] != 1} {
        lappend faults "[$inst getName] takes [llength $matches] roles"
        continue
    }
    dict lappend roles [lindex $matches 0] $inst
}
set edges {sample_bank south delay_128 north delay_64 north delay_32 north spectrum_up north spectrum_down north history north}
set north_order {delay_128 delay_64 delay_32 spectrum_up spectrum_down history}
set flush_tolerance 50
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend boxes $inst [$inst getBBox]
    }
}

proc centre_x {box} {
    return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

# the registers and other cells wired to the macro's signal pins, leaving out wide nets such as the clock
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL" || [llength [$net getITerms]] > 32} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && ![[$cell getMaster] isBlock]} {
                dict set found [$cell getName] $cell
            }
        }
    }
    return [dict values $found]
}

set north_x {}
foreach {role edge} $edges {
    if {![dict exists $roles $role]} {
        lappend faults "no memory takes the role $role"
        continue
    }
    foreach inst [dict get $roles $role] {
        set name [$inst getName]
        set box [$inst getBBox]
        if {$edge eq "north" && ([$core yMax] - [$box yMax] > $flush_tolerance || [$box yMax] > [$core yMax])} {
            lappend faults "$name ($role) is not flush with the north core edge"
        }
        if {$edge eq "south" && ([$box yMin] - [$core yMin] > $flush_tolerance || [$box yMin] < [$core yMin])} {
            lappend faults "$name ($role) is not flush with the south core edge"
        }
        if {$edge eq "north"} {
            dict set north_x $role [$box xMin]
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            lappend faults "$name is turned [$inst getOrient], which stands its M4 pins upright"
        }

        set pin_x {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL"} {
                lappend pin_x [centre_x [$iterm getBBox]]
            }
        }
        set pins_east [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x] > [centre_x $box]}]
        set side [expr {$pins_east ? "east" : "west"}]

        set cells [neighbours $inst]
        set placed [lmap cell $cells { expr {[$cell getPlacementStatus] in {PLACED FIRM LOCKED} ? $cell : [continue]} }]
        if {[llength $placed]} {
            set unit_x [expr {[tcl::mathop::+ {*}[lmap cell $placed { centre_x [$cell getBBox] }]] / [llength $placed]}]
            if {($unit_x > [centre_x $box]) != $pins_east} {
                lappend faults [format "%s has its pins %s, away from its %d cells at x %.1f um" $name $side [llength $placed] [um $unit_x]]
            }
        } else {
            lappend faults "$name has no placed cell on its pins to face"
        }

        set reach [expr {round($channel * $unit)}]
        if {$pins_east} {
            set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
        } else {
            set strip [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
        }
        lassign $strip sx1 sy1 sx2 sy2
        if {$sx1 < [$core xMin] || $sx2 > [$core xMax]} {
            lappend faults "$name has less than $channel um of core along its $side pin side"
        }
        foreach {other other_box} $boxes {
            if {$other eq $inst} continue
            if {$sx1 < [$other_box xMax] && [$other_box xMin] < $sx2 && $sy1 < [$other_box yMax] && [$other_box yMin] < $sy2} {
                lappend faults "[$other getName] stands in the $channel um channel on $name's $side pin side"
            }
        }
    }
}
set order [lmap role $north_order { expr {[dict exists $north_x $role] ? [list $role [dict get $north_x $role]] : [continue]} }]
if {[lmap pair [lsort -integer -index 1 $order] { lindex $pair 0 }] ne [lmap pair $order { lindex $pair 0 }]} {
    lappend faults "the north edge does not run $north_order from west to east"
}
foreach {inst box} $boxes {
    foreach {other other_box} $boxes {
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "[$inst getName] overlaps [$other getName]"
        }
    }
}
verdict macros $faults "[expr {[llength $boxes] / 2}] memories on their edges, flush, pin sides toward their cells with $channel um channels"

# routing layers: signals on M1 to M7, M8 and M9 for power alone
set faults {}
if {$signal_layers ne {M1 M2 M3 M4 M5 M6 M7}} {
    lappend faults "the flow routes signals on $signal_layers"
}
if {$power_only_layers ne {M8 M9}} {
    lappend faults "the flow keeps $power_only_layers for power"
}
foreach segment $signal_segments {
    lassign $segment net layer
    if {$layer ni $signal_layers} {
        lappend faults "$net has a wire on $layer"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND} ? $layer ni $power_only_layers : $layer ni $signal_layers} {
                lappend faults "pin [$bterm getName] is on $layer"
            }
        }
    }
}
set top_layers {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            foreach layer [layers_of $box] {
                if {$layer in $power_only_layers && !$supply} {
                    lappend faults "signal net [$net getName] has a $layer shape"
                }
                if {$supply} {
                    dict set top_layers [$net getName] $layer 1
                }
            }
        }
    }
}
foreach net {VDD VSS} {
    foreach layer $power_only_layers {
        if {![dict exists $top_layers $net $layer]} {
            lappend faults "$net has no strap on $layer"
        }
    }
}
verdict layers $faults "signal wiring and pins on [lindex $signal_layers 0] to [lindex $signal_layers end] ([llength $signal_segments] segments), [join $power_only_layers { and }] carry VDD and VSS only"

# scan: every flop a scan flop; once stitched, eight chains that each keep to one clock, 0 to 6 balanced
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} break
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# follows a net through buffers and inverters to the scan inputs and scan outputs that it reaches
proc chain_loads {net} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
            lappend loads port [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            lappend loads flop $cell
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set output [$cell findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend loads {*}[chain_loads [$output getNet]]
            }
        }
    }
    return $loads
}

# the pin that drives a net, looking back through buffers that placement may have put on it
proc source_pin {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
            return $driver
        }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}

set faults {}
set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "DFF*" $master] || [string match "DHL*" $master] || [string match "DLL*" $master]} {
        lappend faults "[$inst getName] is a $master, not a scan flop"
    }
    if {[string match "SDF*" $master]} {
        lappend scan_flops $inst
        set si [[$inst findITerm SI] getNet]
        if {$si ne "NULL" && [source_pin $si] ne [$inst findITerm QN]} {
            incr stitched
        }
    }
}
if {$stitched == 0} {
    set detail "[llength $scan_flops] scan flops, chains not stitched yet (each scan input takes its own flop's output)"
} else {
    if {$stitched != [llength $scan_flops]} {
        lappend faults "[expr {[llength $scan_flops] - $stitched}] of [llength $scan_flops] scan flops are left out of the chains"
    }
    set seen {}
    set lengths {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        set length 0
        set clocks {}
        set last ""
        while {$net ne "NULL"} {
            set loads [chain_loads $net]
            set flops [lmap {kind item} $loads { expr {$kind eq "flop" ? $item : [continue]} }]
            set ports [lmap {kind item} $loads { expr {$kind eq "port" ? $item : [continue]} }]
            if {[llength $flops] + [llength $ports] != 1} {
                lappend faults "chain $chain forks or ends after [llength $flops] flops and [llength $ports] ports at [$net getName]"
                break
            }
            if {[llength $ports]} {
                if {[lindex $ports 0] ne "scan_out\[$chain\]"} {
                    lappend faults "chain $chain ends at [lindex $ports 0]"
                }
                break
            }
            set flop [lindex $flops 0]
            if {[dict exists $seen [$flop getName]]} {
                lappend faults "chain $chain meets [$flop getName] twice"
                break
            }
            dict set seen [$flop getName] $chain
            dict set clocks [clock_root [$flop findITerm CLK]] 1
            set last [$flop getName]
            incr length
            set net [[$flop findITerm QN] getNet]
        }
        set expected [expr {$chain < 7 ? "clk" : "hclk"}]
        if {[dict keys $clocks] ne [list $expected]} {
            lappend faults "chain $chain is clocked by [dict keys $clocks], not $expected alone"
        }
        if {[string match "*stage1*" $last]} {
            lappend faults "chain $chain ends on a synchroniser's first stage, $last"
        }
        lappend lengths $length
    }
    set compute [lrange $lengths 0 6]
    set longest [tcl::mathfunc::max {*}$compute]
    set shortest [tcl::mathfunc::min {*}$compute]
    if {$longest > 1.05 * $shortest} {
        lappend faults "chains 0 to 6 run from $shortest to $longest flops, more than 5% apart"
    }
    if {[dict size $seen] != [llength $scan_flops]} {
        lappend faults "the chains hold [dict size $seen] of [llength $scan_flops] scan flops"
    }
    set detail "[llength $scan_flops] scan flops in chains of [join $lengths {, }]"
}
verdict scan $faults $detail

puts "floorplan check: $passed passed, $failed failed"
exit [expr {$failed > 0}]

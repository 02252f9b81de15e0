read_db $::env(BAD_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
set item $::env(BAD_ITEM)

proc not_made {reason} {
    puts "BAD INPUT NOT MADE: $reason"
    exit 1
}

proc logic_cell {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master getType] eq "CORE" && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

switch $item {
    utilisation {
        # The netlist grows by unplaced buffers worth 12% of the core, so that no other item sees them.
        set master ""
        foreach lib [$db getLibs] {
            foreach candidate [$lib getMasters] {
                if {[regexp {^BUFx[0-9]+} [$candidate getName]] && [$candidate getType] eq "CORE" &&
                    ($master eq "" || [$candidate getWidth] > [$master getWidth])} {
                    set master $candidate
                }
            }
        }
        if {$master eq ""} {
            not_made "no buffer cell in the database's libraries"
        }
        set core [$block getCoreArea]
        set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
        set count [expr {int(ceil(0.12 * [$core dx] * [$core dy] / $cell_area))}]
        for {set index 0} {$index < $count} {incr index} {
            odb::dbInst_create $block $master bad_input_extra_$index
        }
        set detail "$count unplaced [$master getName] added, 12% of the core"
    }
    keep-out {
        # the logic cell nearest the south-east corner, moved 10 um into the keep-out from both edges
        set corner_x [$die xMax]
        set corner_y [$die yMin]
        set chosen ""
        foreach inst [$block getInsts] {
            if {![logic_cell $inst] || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} continue
            set box [$inst getBBox]
            set distance [expr {abs($corner_x - [$box xMax]) + abs([$box yMin] - $corner_y)}]
            if {$chosen eq "" || $distance < $best} {
                set chosen $inst
                set best $distance
            }
        }
        if {$chosen eq ""} {
            not_made "no placed logic cell"
        }
        set reach [expr {10 * $unit}]
        $chosen setPlacementStatus PLACED
        $chosen setLocation [expr {$corner_x - $reach}] [expr {$corner_y + $reach - [[$chosen getMaster] getHeight]}]
        set detail [format "%s moved to (%.3f, %.3f) um" [$chosen getName] [expr {double([$die xMax] - $reach) / $unit}] \
            [expr {double([[$chosen getBBox] yMin]) / $unit}]]
        puts "MOVED INSTANCE [$chosen getName]"
    }
    pins {
        # a sample pin mirrored from the west edge to the east edge, at the same height and on the same layer
        set port [$block findBTerm smp_valid]
        if {$port eq "NULL" || ![llength [$port getBPins]]} {
            not_made "no placed port smp_valid"
        }
        foreach bpin [$port getBPins] {
            set shapes [lmap box [$bpin getBoxes] {
                list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }]
            odb::dbBPin_destroy $bpin
            set moved [odb::dbBPin_create $port]
            foreach shape $shapes {
                lassign $shape layer x1 y1 x2 y2
                odb::dbBox_create $moved $layer [expr {[$die xMin] + [$die xMax] - $x2}] $y1 \
                    [expr {[$die xMin] + [$die xMax] - $x1}] $y2
            }
            $moved setPlacementStatus PLACED
        }
        set detail "port smp_valid moved from the west edge to the east edge"
        puts "MOVED PORT smp_valid"
    }
    layers {
        # The net of res_valid is routed 5 um along M8 from its port, in place of any wire it had.
        set port [$block findBTerm res_valid]
        set layer [$tech findLayer M8]
        if {$port eq "NULL" || [$port getNet] eq "NULL" || $layer eq "NULL" || ![llength [$port getBPins]]} {
            not_made "no port res_valid with a net, or no layer M8"
        }
        set net [$port getNet]
        set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set x [$box xMin]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath $layer ROUTED
        $encoder addPoint [expr {$x - 5 * $unit}] $y
        $encoder addPoint $x $y
        $encoder end
        set detail "net [$net getName] routed on M8"
        puts "M8 NET [$net getName]"
    }
    scan {
        # The flops in the middle of chains 0 and 7 trade scan inputs, so that each chain runs into the other's clock.
        set flops {}
        set current -1
        set channel [open $::env(BAD_CHAINS)]
        while {[gets $channel line] >= 0} {
            if {[regexp {^chain (\d+) } $line -> number]} {
                set current $number
            } elseif {$current in {0 7} && [string match "    *" $line]} {
                dict lappend flops $current [string trim $line]
            }
        }
        close $channel
        set chosen {}
        foreach chain {0 7} {
            if {![dict exists $flops $chain]} {
                not_made "the report lists no flop in chain $chain"
            }
            set names [dict get $flops $chain]
            set flop [$block findInst [lindex $names [expr {[llength $names] / 2}]]]
            if {$flop eq "NULL" || [$flop findITerm SI] eq "NULL" || [[$flop findITerm SI] getNet] eq "NULL"} {
                not_made "no scan flop in the middle of chain $chain with a connected scan input"
            }
            lappend chosen $flop
        }
        lassign $chosen compute fabric
        set into_compute [[$compute findITerm SI] getNet]
        set into_fabric [[$fabric findITerm SI] getNet]
        [$compute findITerm SI] disconnect
        [$fabric findITerm SI] disconnect
        [$compute findITerm SI] connect $into_fabric
        [$fabric findITerm SI] connect $into_compute
        set detail "scan inputs of [$compute getName] (chain 0) and [$fabric getName] (chain 7) swapped"
    }
    default {
        not_made "no floorplan item $item"
    }
}

write_db $::env(BAD_OUTPUT)
puts "BAD INPUT: $detail"

# Prints the drop run's feed points for signoff/zalau_dce.toml: for each rail, a regular 50 um lattice centred on the
# die (VSS offset by 25 um in x and y from VDD), each point moved onto the centre line of the nearest M9 strap of its
# rail. The integration notes (Power) state the lattice. Run on a database with the power grid:
#   CHECK_INPUT=build/zalau_dce/2_5_pdn.odb openroad -no_init -exit scripts/bump_points.tcl
read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $units}]
set height [expr {double([$die dy]) / $units}]
set pitch 50.0
set offsets {VDD 0.0 VSS 25.0}

proc straps {block net_name} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name"
    }
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ne "M9"} continue
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $boxes]} {
        error "no M9 straps on $net_name"
    }
    return $boxes
}

# lattice positions along one side, centred, with the rail's offset, kept inside the die
proc lattice {length pitch offset} {
    set count [expr {int(floor($length / $pitch)) + 1}]
    set start [expr {($length - ($count - 1) * $pitch) / 2.0 + $offset}]
    set positions {}
    for {set index -1} {$index <= $count} {incr index} {
        set position [expr {$start + $index * $pitch}]
        if {$position > 0 && $position < $length} {
            lappend positions $position
        }
    }
    return $positions
}

foreach {rail offset} $offsets {
    set boxes [straps $block $rail]
    set points {}
    foreach x [lattice $width $pitch $offset] {
        foreach y [lattice $height $pitch $offset] {
            # the nearest strap, and the point on its centre line
            set best {}
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                set px [expr {min(max($x * $units, $x0), $x1)}]
                set py [expr {min(max($y * $units, $y0), $y1)}]
                if {$x1 - $x0 > $y1 - $y0} {
                    set py [expr {($y0 + $y1) / 2.0}]
                } else {
                    set px [expr {($x0 + $x1) / 2.0}]
                }
                set distance [expr {abs($px - $x * $units) + abs($py - $y * $units)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $px $py]
                }
            }
            lappend points [format {["M9", %.3f, %.3f]} [expr {[lindex $best 1] / $units}] [expr {[lindex $best 2] / $units}]]
        }
    }
    puts "sources.$rail = \[[join $points {, }]\]"
    puts "# $rail: [llength $points] points"
}
puts [format "# die %.3f x %.3f um" $width $height]

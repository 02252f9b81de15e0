# Prints the drop run's feed points for signoff/zalau_dce.toml from a database with the power grid:
#   CHECK_INPUT=build/zalau_dce/2_5_pdn.odb openroad -no_init -exit scripts/bump_points.tcl
# Each rail has a bump on a 50 um square lattice, and the VSS lattice is the VDD lattice moved by 25 um in x and y,
# so the bumps alternate in a staggered array. The two lattices lie point-symmetric about the die centre, which gives
# each rail the same count. A bump's 16 um pad joins every M9 strap of its rail under it, so a bump feeds the grid at
# points along each such strap, one strap width apart. The integration notes (Power) state the model.
read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $units}]
set height [expr {double([$die dy]) / $units}]
set pitch 50.0
set pad 16.0
set offsets [list VDD [expr {-$pitch / 4}] VSS [expr {$pitch / 4}]]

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

# lattice positions along one side, about the centre moved by the rail's offset, kept inside the die
proc lattice {length pitch offset} {
    set centre [expr {$length / 2.0 + $offset}]
    set positions {}
    for {set index [expr {-int($length / $pitch) - 1}]} {$index <= int($length / $pitch) + 1} {incr index} {
        set position [expr {$centre + $index * $pitch}]
        if {$position > 0 && $position < $length} {
            lappend positions $position
        }
    }
    return $positions
}

set counts {}
foreach {rail offset} $offsets {
    set boxes [straps $block $rail]
    set points {}
    set bumps 0
    foreach x [lattice $width $pitch $offset] {
        foreach y [lattice $height $pitch $offset] {
            incr bumps
            set pad_x0 [expr {max(0.0, $x - $pad / 2) * $units}]
            set pad_x1 [expr {min($width, $x + $pad / 2) * $units}]
            set pad_y0 [expr {max(0.0, $y - $pad / 2) * $units}]
            set pad_y1 [expr {min($height, $y + $pad / 2) * $units}]
            set joined 0
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x1 <= $pad_x0 || $x0 >= $pad_x1 || $y1 <= $pad_y0 || $y0 >= $pad_y1} continue
                set vertical [expr {$y1 - $y0 > $x1 - $x0}]
                set strap_width [expr {$vertical ? $x1 - $x0 : $y1 - $y0}]
                # the strap's centre line must lie under the pad
                set line [expr {$vertical ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
                if {$vertical && ($line < $pad_x0 || $line > $pad_x1)} continue
                if {!$vertical && ($line < $pad_y0 || $line > $pad_y1)} continue
                set from [expr {$vertical ? max($y0, $pad_y0) : max($x0, $pad_x0)}]
                set to [expr {$vertical ? min($y1, $pad_y1) : min($x1, $pad_x1)}]
                set steps [expr {max(1, int(floor(($to - $from) / $strap_width)))}]
                set step [expr {($to - $from) / $steps}]
                for {set index 0} {$index < $steps} {incr index} {
                    set along [expr {$from + ($index + 0.5) * $step}]
                    set px [expr {$vertical ? $line : $along}]
                    set py [expr {$vertical ? $along : $line}]
                    lappend points [format {["M9", %.3f, %.3f]} [expr {$px / $units}] [expr {$py / $units}]]
                }
                incr joined
            }
            if {!$joined} {
                error [format "the $rail bump at (%.3f, %.3f) lies over no $rail strap" $x $y]
            }
        }
    }
    puts "sources.$rail = \["
    foreach point $points {
        puts "    $point,"
    }
    puts "\]"
    dict set counts $rail [list $bumps [llength $points]]
}
dict for {rail count} $counts {
    puts "# $rail: [lindex $count 0] bumps, [lindex $count 1] points"
}
puts [format "# die %.3f x %.3f um" $width $height]

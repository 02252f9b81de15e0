source flow/lib/stage.tcl
source flow/lib/scan.tcl

read_views
read_verilog $out/1_synth.v
link_design $design

swap_scan_flops $scan_swap scan_en

# constraints must name the flat netlist and leave no endpoint free
read_mode_constraints func
check_constraints func

# The outline is sized from the standard cells, scan flops included, and the macros over the core less the keep-out.
set cell_area 0.0
set macro_area 0.0
foreach inst [[block_db] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set needed [expr {($cell_area + $macro_area) / $utilisation + pow($keepout_size - $core_margin, 2)}]

# (aspect * h - 2m)(h - 2m) = needed, solved for the die height h
set a $aspect_ratio
set m $core_margin
set height [expr {(2 * $m * ($a + 1) + sqrt(pow(2 * $m * ($a + 1), 2) - 4 * $a * (4 * $m * $m - $needed))) / (2 * $a)}]

set site [find_site $kit_site]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set rows [expr {int(ceil(($height - 2 * $m) / $row_height))}]
set sized_height [expr {2 * $m + $rows * $row_height}]
set columns [expr {round(($a * $sized_height - 2 * $m) / $site_width)}]
set sized_width [expr {2 * $m + $columns * $site_width}]

# the fixed outline once the RTL is frozen, else the sized one
if {[info exists die_outline]} {
    lassign $die_outline die_width die_height
} else {
    set die_width $sized_width
    set die_height $sized_height
}

initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $kit_dir/openRoad/make_tracks.tcl

set usable [expr {($die_width - 2 * $m) * ($die_height - 2 * $m) - pow($keepout_size - $m, 2)}]
set report [open $out/reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um, aspect %.4f" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "sized at %.0f%%: %.3f x %.3f um" [expr {100 * $utilisation}] $sized_width $sized_height]
puts $report [format "cells %.1f um2, macros %.1f um2, core less keep-out %.1f um2" $cell_area $macro_area $usable]
puts $report [format "utilisation %.2f%%" [expr {100 * ($cell_area + $macro_area) / $usable}]]
close $report

# south-east keep-out for the chip's process and thermal monitor
set keepout_x [dbu [expr {$die_width - $keepout_size}]]
set keepout_y [dbu $keepout_size]
set die [[block_db] getDieArea]

# Rows that reach the keep-out end at its west side, so no cell, tap or rail is placed there.
foreach row [[block_db] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_y || [$box xMax] <= $keepout_x} continue
    lassign [$row getOrigin] x y
    set width [$site getWidth]
    set sites [expr {($keepout_x - $x) / $width}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create [block_db] $name $site $x $y $orient HORIZONTAL $sites $width
}
odb::dbBlockage_create [block_db] $keepout_x 0 [$die xMax] $keepout_y
foreach layer $keepout_layers {
    odb::dbObstruction_create [block_db] [[ord::get_db_tech] findLayer $layer] $keepout_x 0 [$die xMax] $keepout_y
}

save_stage 2_1_floorplan

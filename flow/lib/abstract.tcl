source flow/lib/stage.tcl

read_db $out/6_final.odb

# The keep-out's obstructions stop the block's own router only. The corner holds no metal on those layers, and the
# chip places its monitor there, so the abstract leaves it open.
set die [[block_db] getDieArea]
set keepout_x [expr {[$die xMax] - [dbu $keepout_size]}]
set keepout_y [expr {[$die yMin] + [dbu $keepout_size]}]
foreach obstruction [[block_db] getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] >= $keepout_x && [$box yMax] <= $keepout_y && [[$box getTechLayer] getName] in $keepout_layers} {
        odb::dbObstruction_destroy $obstruction
    }
}

# Obstructions are the layout's shapes bloated by ten pitches rather than whole covered layers, so the keep-out
# stays open and the top sees the gaps between the M6 to M9 power straps.
file mkdir $out/views
write_abstract_lef $out/views/$design.lef

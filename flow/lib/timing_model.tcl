source flow/lib/stage.tcl
source flow/lib/timing.tcl

# One corner to a session: with several loaded, every model takes the slow corner's clock-to-output.
set corner $::env(VIEWS_CORNER)
set corners [list $corner]
open_stage_corners 6_final
read_spef -corner $corner $out/6_final.spef
set ::clock_tree_built 1

# The model counts the clock port's driving cell into every arc and the output load into every output arc, so it is
# made from the run-time copy of the func constraints without set_driving_cell and set_load. The top's own drivers
# and loads come in through the model's tables; with the 5 fF load written in, the top read the outputs about 10 ps
# late at SS (run release-1).
set mode_sdc(model) [lmap file $mode_sdc(func) { string cat $out/model/$file }]
read_mode_constraints model

# The model leaves the SDC's derates out, so the top applies its own on-chip variation to the block's arcs.
file mkdir $out/views
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib

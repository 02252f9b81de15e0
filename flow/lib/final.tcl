source flow/lib/stage.tcl

open_stage 5_3_eco

# every gap in the rows is filled after routing
set fillers [concat {*}[lmap flavour $flavours { lmap cell $fill_cells { kit_cell $cell $flavour } }]]
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies
source flow/lib/loadless.tcl

save_stage 6_final
write_def $out/6_final.def
set physical [concat $fillers [kit_cell TAPCELL [lindex $flavours 0]]]
write_verilog -remove_cells $physical $out/6_final.v

# Extraction drops the router's patches from the database, so it follows the writes above.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/6_final.spef

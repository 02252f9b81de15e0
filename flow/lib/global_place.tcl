source flow/lib/stage.tcl
source flow/lib/macro_registers.tcl

open_stage 2_5_pdn
read_mode_constraints func
source $kit_dir/setRC.tcl
source flow/$block/clock.tcl
set_dont_use $dont_use

# synthesis buffers go, and every port gets one of its own
remove_buffers
buffer_ports

global_placement -density $place_density -timing_driven -routability_driven
place_registers_at_macros $macro_row_halo

estimate_parasitics -placement
repair_design

global_connect
check_supplies 0
check_macros

save_stage 3_1_global_place

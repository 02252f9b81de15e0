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

# Each load of a constant gets a tie cell of its own beside it. One tie per constant drove some 120 memory and flop
# inputs across the die with an 8 ns edge (signoff electrical, run route-2).
foreach {cell pin} {TIELOx1 L TIEHIx1 H} {
    set master [kit_cell $cell [lindex $flavours 0]]
    set library [get_name [get_property [lindex [get_lib_cells $master] 0] library]]
    repair_tie_fanout -separation 0.5 $library/$master/$pin
}

global_placement -density $place_density -timing_driven -routability_driven
place_registers_at_macros $macro_row_halo

estimate_parasitics -placement
repair_design

global_connect
check_supplies 0
check_macros

save_stage 3_1_global_place

source flow/lib/stage.tcl

open_stage $::env(FLOW_INPUT)
read_mode_constraints func
source $kit_dir/setRC.tcl
source flow/$block/clock.tcl

detailed_placement

# setup repair on the estimated wires, then legalise the resized and new cells
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization 75
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

report_placed_timing detail_place

save_stage 3_3_detail_place
write_def $out/3_3_detail_place.def

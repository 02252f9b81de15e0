source flow/lib/stage.tcl
source flow/lib/timing.tcl

open_stage_corners 4_1_cts
set ::clock_tree_built 1
read_flow_constraints
source $kit_dir/setRC.tcl
source flow/$block/clock.tcl
set_dont_use $dont_use

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment

# An overflow stops the stage here, so detailed routing never starts on a congested route.
pin_access
global_route -congestion_report_file $out/reports/congestion_global_route.rpt -verbose
estimate_parasitics -global_routing
report_clock_tree global_route_built
report_stage_timing global_route_built

# repair on the routed estimate, with the moved and new cells' nets routed again
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -max_utilization 80
repair_timing -hold -hold_margin $hold_margin -max_utilization 80
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_global_route_repair.rpt
check_placement -verbose

# The kit's technology has no antenna rules, so there is nothing to repair; a technology with them gets the repair.
set antenna_layers [lmap layer [[ord::get_db_tech] getLayers] { expr {[$layer hasDefaultAntennaRule] ? $layer : [continue]} }]
if {[llength $antenna_layers]} {
    repair_antennas -iterations 5
    check_antennas -report_file $out/reports/antennas_global_route.txt
} else {
    puts "global route: no antenna rules in the technology"
}

global_connect
check_supplies
estimate_parasitics -global_routing
report_clock_tree global_route
report_stage_timing global_route

save_stage 5_1_global_route

source flow/lib/stage.tcl
source flow/lib/timing.tcl

# The mode's own constraints on the extracted wires, one corner a session, as sign-off times them. The port budgets
# take their reference register from the clock arrivals when the constraints are read, so the wires are read first:
# read the other way round, setup at SS read +13.6 ps against sign-off's +3.2 ps on res_ready (run closure-1).
set mode $::env(FLOW_MODE)
set corners [list $::env(FLOW_CORNER)]
open_stage_corners 6_final
set ::clock_tree_built 1
foreach corner $corners {
    read_spef -corner $corner $out/6_final.spef
}
read_mode_constraints $mode

report_clock_tree final_${mode}_$corners
report_stage_timing final_${mode}_$corners

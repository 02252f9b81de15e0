source flow/lib/stage.tcl
source flow/lib/timing.tcl

# the mode's own constraints, as sign-off reads them, on the extracted wires of each corner
set mode $::env(FLOW_MODE)
open_stage_corners 6_final
set ::clock_tree_built 1
read_mode_constraints $mode
foreach corner $corners {
    read_spef -corner $corner $out/6_final.spef
}

report_clock_tree final_$mode
report_stage_timing final_$mode

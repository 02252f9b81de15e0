source flow/lib/stage.tcl
source flow/lib/timing.tcl

# The func constraints as read on the final layout, at SS and FF as the flow times them. Written out, every query,
# loop and mean-arrival reference register is resolved, so the file stands without the sign-off tool's SDC procedures.
open_stage_corners 6_final
foreach corner $corners {
    read_spef -corner $corner $out/6_final.spef
}
set ::clock_tree_built 1
read_mode_constraints func

file mkdir $out/views
write_sdc -no_timestamp $out/views/$design.sdc

set kit_dir [expr {[info exists ::env(FLOW_HOME)] ? "$::env(FLOW_HOME)/platforms/asap7" : "/opt/orfs/flow/platforms/asap7"}]
set kit_lib_dir $kit_dir/lib/NLDM

# The clock gates' arcs from CLK to GCLK carry a when condition, so the timer passes no edge through a gate whose
# ENA or SE is held at 1 (mode shift) and leaves its registers untimed, which also moves the mean clock arrival that
# the port budgets follow. The flow reads copies of the sequential views without those conditions (make kit-views),
# as sign-off does: on run route-3, shift hold at FF read -5.2 ps with the kit's views and +2.0 ps with the copies,
# as in sign-off.
set kit_copy_dir build/kit
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_site asap7sc7p5t

# liberty corners by the kit's file names
set kit_corner_tag {SS SS TT TT FF FF WC SS TC TT BC FF}

# standard cell liberty for one corner, one file group per threshold flavour in the order given
proc kit_cell_libs {corner flavours} {
    global kit_lib_dir kit_copy_dir kit_corner_tag
    set tag [dict get $kit_corner_tag $corner]
    set files {}
    foreach flavour $flavours {
        set vt ${flavour}VT
        lappend files [kit_sequential_lib $corner $flavour]
        foreach group {AO OA SIMPLE} {
            lappend files $kit_lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
        lappend files $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    }
    return $files
}

proc kit_sequential_lib {corner flavour} {
    global kit_copy_dir kit_corner_tag
    set file $kit_copy_dir/asap7sc7p5t_SEQ_${flavour}VT_[dict get $kit_corner_tag $corner]_nldm_220123.lib
    if {![file exists $file]} {
        error "$file is missing: run make kit-views"
    }
    return $file
}

# the memories have one typical view, used at every corner
proc kit_macro_libs {masters} {
    global kit_lib_dir
    return [lmap master $masters { string cat $kit_lib_dir/$master.lib }]
}

proc kit_cell_lefs {flavours} {
    global kit_dir
    return [lmap flavour $flavours { string cat $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }]
}

proc kit_macro_lefs {masters} {
    global kit_dir
    return [lmap master $masters { string cat $kit_dir/lef/$master.lef }]
}

proc kit_cell {name flavour} {
    return ${name}_ASAP7_75t_$flavour
}

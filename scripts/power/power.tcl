set block $::env(BLOCK)
source flow/lib/kit.tcl
source flow/$block/setup.tcl

set database $::env(POWER_DB)
set parasitics $::env(POWER_SPEF)
set activity $::env(POWER_SAIF)
set scope $::env(POWER_SCOPE)
set memory_views $::env(POWER_MEMORY_VIEWS)
set out $::env(POWER_OUT)
set memory_mw $::env(POWER_MEMORY_MW)
set least_annotated 95.0
file mkdir $out

proc fail {message} {
    puts "FAIL power: $message"
    exit 1
}

# a database before routing takes the flow's estimates: placement or global_route in place of a SPEF
set estimate [expr {$parasitics in {placement global_route}}]
foreach file [concat $database $activity [expr {$estimate ? {} : $parasitics}]] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}

# typical corner
source $kit_dir/liberty_suppressions.tcl
foreach lib [kit_cell_libs TT $flavours] {
    read_liberty $lib
}
# OpenSTA propagates activity only along arcs that its search follows, and it does not follow a clock-to-output arc
# in a cell without a flop group, as in the memory views. The read data would then lose the SAIF's toggles, and so
# would the flops that they feed, while a combinational arc from the clock would give them the clock's activity.
# Each view is therefore read through a copy whose read arc is combinational from the read enable. The views' output
# slew depends on the load alone, so the slews do not change.
foreach master $macro_masters {
    set view $memory_views/$master.lib
    if {![file exists $view]} {
        fail "no power view $view (make power-views)"
    }
    set channel [open $view]
    set text [read $channel]
    close $channel
    set enable [expr {[regexp {pin\s*\(\s*ren_in\s*\)} $text] ? "ren_in" : "ce_in"}]
    set arcs [regsub -all {related_pin\s*:\s*"?r?clk"?\s*;(\s*)timing_type\s*:\s*rising_edge\s*;} $text \
        "related_pin : \"$enable\" ;\\1timing_type : combinational ;" text]
    if {$arcs == 0 || ![regexp "pin\\s*\\(\\s*$enable\\s*\\)" $text]} {
        fail "no read arc from the clock or no read enable in $view"
    }
    set copy $out/$master.lib
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    read_liberty $copy
}
read_db $database
foreach file $mode_sdc(func) {
    read_sdc $file
}
# the tree is built, so its slews reach the clock pins
set_propagated_clock [all_clocks]
if {$estimate} {
    source $kit_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics [dict get {placement -placement global_route -global_routing} $parasitics]
} else {
    read_spef $parasitics
}

# activity of the window
read_saif -scope $scope $activity
report_activity_annotation > $out/annotation.txt
report_activity_annotation -report_unannotated > $out/unannotated.txt
set annotation [read [open $out/annotation.txt]]
puts $annotation

# every pin the power analysis sees, clock pins and ports included, by the origin of its activity
set annotated 0
set unannotated 0
foreach line [split $annotation \n] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
        if {$origin eq "unannotated"} {
            set unannotated $count
        } elseif {$origin in {saif vcd user}} {
            incr annotated $count
        }
    }
}
set pins [expr {$annotated + $unannotated}]
if {$pins == 0} {
    fail "no pin count in $out/annotation.txt"
}
set share [expr {100.0 * $annotated / $pins}]
puts [format "annotated %d of %d pins (%.2f%%) from %s at scope %s" $annotated $pins $share $activity $scope]
if {$share < $least_annotated} {
    fail [format "the activity annotates %.2f%% of the pins, under %.0f%% (scope %s)" $share $least_annotated $scope]
}

# whole design, then every instance
report_power -digits 4 > $out/report.txt
puts [read [open $out/report.txt]]

set table [open $out/instances.tsv w]
puts $table "instance\tmaster\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set memories 0
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    puts $table "[get_full_name $inst]\t$master\t$internal\t$switching\t$leakage\t$total"
    if {$master in $macro_masters} {
        incr memories
    }
}
close $table

# the flops again with their data held, so that what is left is their clock pins' share
set flops {}
set data_pins {}
foreach inst [get_cells *] {
    if {![regexp {^(S?DFF|SDF|DHL|DLL)} [get_property $inst ref_name]]} continue
    lappend flops $inst
    foreach pin [get_pins -of_objects $inst] {
        if {![get_property $pin is_clock]} {
            lappend data_pins $pin
        }
    }
}
set_power_activity -pins $data_pins -density 0 -duty 0.5
set table [open $out/held.tsv w]
puts $table "instance\tmaster\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst $flops {
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    puts $table "[get_full_name $inst]\t[get_property $inst ref_name]\t$internal\t$switching\t$leakage\t$total"
}
close $table
puts "flops with their data held: [llength $flops]"
puts [format "memories: %d at %.3f mW each added to the report's figures" $memories $memory_mw]
puts "PASS power: $out"

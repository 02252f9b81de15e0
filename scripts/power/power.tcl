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
foreach master $macro_masters {
    if {![file exists $memory_views/$master.lib]} {
        fail "no power view $memory_views/$master.lib (make power-views)"
    }
    read_liberty $memory_views/$master.lib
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

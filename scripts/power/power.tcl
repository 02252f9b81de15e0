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

foreach file [list $database $parasitics $activity] {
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
read_spef $parasitics
foreach file $mode_sdc(func) {
    read_sdc $file
}

# activity of the window
read_saif -scope $scope $activity
report_activity_annotation > $out/annotation.txt
set annotation [read [open $out/annotation.txt]]
puts $annotation

# Pins of every leaf instance and the ports, clock pins included. The reader can leave a pin without an annotation
# when its net has none in the dump, so the count is taken here rather than from the report.
set pins 0
set annotated 0
set missing {}
foreach pin [concat [get_pins -hierarchical *] [get_ports *]] {
    if {[get_property $pin direction] eq "internal"} continue
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin in {user saif vcd}} {
        incr annotated
    } elseif {[llength $missing] < 20} {
        lappend missing [get_full_name $pin]
    }
}
if {$pins == 0} {
    fail "the design has no pins"
}
set share [expr {100.0 * $annotated / $pins}]
puts [format "annotated %d of %d pins (%.2f%%) from %s at scope %s" $annotated $pins $share $activity $scope]
if {$share < $least_annotated} {
    puts "not annotated, first [llength $missing]: $missing"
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
set flops [get_cells -filter "is_sequential == 1 && is_clock_gate == 0 && is_macro == 0"]
set data_pins {}
foreach flop $flops {
    foreach pin [get_pins -of_objects $flop] {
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

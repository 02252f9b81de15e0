source flow/lib/stage.tcl

set input $::env(CHECK_INPUT)
set spef $::env(CHECK_SPEF)
set source_file [file rootname $spef].source
file delete -force $spef $source_file
if {![file exists $input]} {
    puts "FAIL clock-tree: no database $input"
    exit 1
}
read_libraries
read_db $input
set block_db [ord::get_db_block]

# Extraction where the router has finished, the global route's estimate where only that exists. Placement
# estimates serve only a trial on a database before routing, asked for by name.
set routed 0
foreach net [$block_db getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set asked [expr {[info exists ::env(CHECK_PARASITICS)] ? $::env(CHECK_PARASITICS) : ""}]
if {$asked eq "placement"} {
    source $kit_dir/setRC.tcl
    source flow/$block/clock.tcl
    estimate_parasitics -placement -spef_file $spef
    set kind "placement estimate (trial only)"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $spef
    set kind "extracted with the kit's rules"
} elseif {[grt::have_routes]} {
    source $kit_dir/setRC.tcl
    estimate_parasitics -global_routing -spef_file $spef
    set kind "global route estimate"
} else {
    puts "FAIL clock-tree: $input holds neither detailed nor global routing"
    exit 1
}

set channel [open $source_file w]
puts $channel $kind
close $channel
puts "parasitics of $input: $kind, in $spef"

source flow/lib/stage.tcl

# The router needs no timing views, and leaving them out saves memory for its own.
read_db $out/5_1_global_route.odb
if {![grt::have_routes]} {
    error "the database holds no global route"
}

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
detailed_route -output_drc $out/reports/drc_detail_route.rpt -drc_report_iter_step 10 -verbose 1

# the router's markers that remain, by type
set count 0
set kinds {}
set channel [open $out/reports/drc_detail_route.rpt]
foreach line [split [read $channel] \n] {
    if {[regexp {violation type: (.*)$} $line -> kind]} {
        incr count
        dict incr kinds [string trim $kind]
    }
}
close $channel
puts "detail route: $count violations, by type: $kinds"

save_stage 5_2_detail_route

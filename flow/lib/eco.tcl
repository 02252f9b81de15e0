source flow/lib/stage.tcl
source flow/lib/timing.tcl

# Clock slew on the routed layout. The tree is built and repaired on estimates, and a net whose extracted wires still
# give a clock pin more than the ECO's limit gets its driver upsized or, at the top of its list, a copy of its driver
# for the half of its loads that lies further off.
# Hold is then repaired on the same extracted wires, where an endpoint misses it at any corner, in func and then in
# shift, each mode with its own port budgets.
# Extraction drops the router's patches from the database, so the wires are extracted in a session of their own
# (ECO_STEP=measure, which writes the slow nets to reports/eco_nets.txt and the wires to reports/eco_measure.spef),
# mended in one session a mode (ECO_STEP=repair, ECO_MODE=func or shift) and routed in a last one (ECO_STEP=route).
set step $::env(ECO_STEP)
if {$step eq "route"} {
    read_db $out/5_3_eco_shift.odb
    if {![grt::have_routes]} {
        error "eco: the database holds no global route"
    }

    # A detailed route of the touched nets alone stopped on a pin that it left without access (DRT-1231 on an
    # untouched scan enable pin, run route-3), so every data wire is routed again on the global route's guides.
    # The clock nets keep the wires that the hold repair was timed on; those that the repair changed lost theirs
    # in its session. Routed again, the clock nets moved the arrivals of a scan link's two registers and left hold
    # at -0.6 ps at FF (run closure-1).
    set routed 0
    foreach net [[block_db] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr routed
    }
    puts "eco: $routed data nets to route again"
    set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
    detailed_route -output_drc $out/reports/drc_eco.rpt -verbose 1
    global_connect
    check_supplies
    save_stage 5_3_eco

    # the new route's change to the wires of the nets that the repair left as they were, against the 1 ps allowance
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $out/reports/eco_route.spef
    puts "eco: unchanged nets after the new route, wire capacitance change in fF at the 99th percentile:\
        [exec python3 flow/lib/spef_compare.py shift $out/reports/eco_route.spef $out/reports/eco_restore.spef 0.99]"
    exit
}

set mode [expr {$step eq "measure" ? "func" : $::env(ECO_MODE)}]
open_stage_corners [expr {$step eq "reroute" ? "5_3_eco" : [dict get {func 5_2_detail_route shift 5_3_eco_func} $mode]}]
set ::clock_tree_built 1

# The SDC's limit is 60 ps; the project's clock-tree check reads the same extraction, and the ECO leaves 2 ps.
# Hold is repaired to 5 ps, the flow's own margin: repaired to 3 ps, run route-3 ended at +1.95 ps at FF once the
# new cells were routed in. Another 1 ps covers the new route of the unchanged data wires, which moved 99% of
# release-1's nets by 0.4 fF or less.
set eco_clock_slew_limit 58.0
set eco_hold_margin 5.0
set eco_reroute_allowance 1.0

# The port budgets take their reference register from the clock arrivals when the constraints are read, so they
# are read once the extracted wires are in.
proc read_constraints {mode} {
    if {$mode eq "func"} {
        read_flow_constraints
    } else {
        read_mode_constraints $mode
    }
    set_propagated_clock [all_clocks]
}

# The timer reads extracted wires only from a SPEF.
proc extract {} {
    global kit_dir out corners
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $out/reports/eco_measure.spef
    foreach corner $corners {
        read_spef -corner $corner $out/reports/eco_measure.spef
    }
}

# each net that feeds a clock pin over the limit, with those pins
proc slow_clock_nets {limit} {
    set slow {}
    foreach clock {clk hclk} {
        foreach item [clock_tree_pins $clock] {
            lassign $item inst pin
            set iterm [$inst findITerm $pin]
            if {![$iterm isInputSignal]} continue
            if {[get_property [sta_pin $inst $pin] slew_max] <= $limit} continue
            dict lappend slow [[$iterm getNet] getName] $item
        }
    }
    return $slow
}

proc worst_clock_slew {} {
    set worst 0.0
    foreach clock {clk hclk} {
        foreach item [clock_tree_pins $clock] {
            set worst [expr {max($worst, [get_property [sta_pin {*}$item] slew_max])}]
        }
    }
    return $worst
}

# The hold that the new route of the unchanged nets cost, at each corner. Every endpoint within reach of the margin
# is timed on the new route's extraction, and again with the unchanged nets' wires from before it. At FF on
# release-1.2's layout the loss reached 3.7 ps where 13 ps were left, and 0.8 ps at most where under 6 ps were left,
# so the allowance bounds the loss near the margin only. The check fails when the largest loss reaches the margin
# and allowance together, the hold that the repair aims for, and lists the endpoints that lost more than the
# allowance and ended under the margin. It runs among the project's checks after the flow (make check-eco-reroute),
# in func alone, since the flow times func with scan_en free and hold does not depend on the period.
proc hold_slacks {corner limit {endpoints {}}} {
    set slacks {}
    set options [list -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $endpoints]} {
        lappend options -to $endpoints
    } else {
        lappend options -slack_max $limit
    }
    foreach path [find_timing_paths {*}$options] {
        set endpoint [get_property $path endpoint]
        dict set slacks [get_full_name $endpoint] [list $endpoint [get_property $path slack]]
    }
    return $slacks
}

if {$step eq "reroute"} {
    set limit [expr {$eco_hold_margin + $eco_reroute_allowance + 10.0}]
    foreach corner $corners {
        read_spef -corner $corner $out/reports/eco_route.spef
    }
    read_constraints $mode
    set after {}
    foreach corner $corners {
        dict set after $corner [hold_slacks $corner $limit]
    }
    foreach corner $corners {
        read_spef -corner $corner $out/reports/eco_restore.spef
    }

    set channel [open $out/reports/eco_reroute_$mode.txt w]
    set over {}
    set worst_loss 0.0
    set timed 0
    foreach corner $corners {
        set endpoints [lmap item [dict values [dict get $after $corner]] { lindex $item 0 }]
        if {![llength $endpoints]} {
            puts $channel [format "%s %s: no endpoint within %.1f ps" $mode $corner $limit]
            continue
        }
        incr timed [llength $endpoints]
        set before [hold_slacks $corner $limit $endpoints]
        set losses {}
        dict for {name item} [dict get $after $corner] {
            if {![dict exists $before $name]} {
                error "eco: endpoint $name has no hold path before the new route at $corner in $mode"
            }
            set slack [lindex $item 1]
            set loss [expr {[lindex [dict get $before $name] 1] - $slack}]
            lappend losses [list $name $loss $slack]
            if {$loss > $eco_reroute_allowance && $slack < $eco_hold_margin} {
                lappend over [format "%s at %s (loss %.2f ps, slack %.2f ps)" $name $corner $loss $slack]
            }
        }
        set losses [lsort -real -decreasing -index 1 $losses]
        set count [llength $losses]
        set worst_loss [expr {max($worst_loss, [lindex $losses 0 1])}]
        set near [lmap item $losses { expr {[lindex $item 2] < $eco_hold_margin + $eco_reroute_allowance ? [lindex $item 1] : [continue]} }]
        puts $channel [format "%s %s: %d endpoints within %.1f ps, hold loss largest %.2f ps, 99th percentile %.2f ps,\
            median %.2f ps, largest where under %.1f ps are left %s, thinnest slack %.2f ps" $mode $corner $count $limit \
            [lindex $losses 0 1] [lindex $losses [expr {$count / 100}] 1] [lindex $losses [expr {$count / 2}] 1] \
            [expr {$eco_hold_margin + $eco_reroute_allowance}] \
            [expr {[llength $near] ? [format "%.2f ps" [tcl::mathfunc::max {*}$near]] : "none"}] \
            [tcl::mathfunc::min {*}[lmap item $losses { lindex $item 2 }]]]
        foreach item [lrange $losses 0 4] {
            puts $channel [format "    largest loss %s %.2f ps, slack %.2f ps" {*}$item]
        }
        foreach item [lrange [lsort -real -index 2 $losses] 0 4] {
            puts $channel [format "    thinnest %s loss %.2f ps, slack %.2f ps" {*}$item]
        }
    }
    puts $channel "over the allowance and under the margin: [expr {[llength $over] ? [join $over {, }] : "none"}]"
    close $channel
    puts "eco: [string map {\n {; }} [string trim [exec grep -v {^ } $out/reports/eco_reroute_$mode.txt]]]"
    set total [expr {$eco_hold_margin + $eco_reroute_allowance}]
    if {!$timed} {
        puts "FAIL eco-reroute: no hold endpoint within $limit ps at any corner in $mode"
        exit 1
    }
    if {$worst_loss >= $total} {
        puts [format "FAIL eco-reroute: the new route cost hold %.2f ps in %s, as much as the %.1f ps margin and\
            allowance" $worst_loss $mode $total]
        exit 1
    }
    puts [format "PASS eco-reroute: the new route cost hold %.2f ps at most in %s, under the %.1f ps margin and\
        allowance" $worst_loss $mode $total]
    exit
}

if {$step eq "measure"} {
    extract
    read_constraints func
    set slow [slow_clock_nets $eco_clock_slew_limit]
    set channel [open $out/reports/eco_nets.txt w]
    dict for {name items} $slow {
        set worst [tcl::mathfunc::max {*}[lmap item $items { get_property [sta_pin {*}$item] slew_max }]]
        puts $channel [format "%s %.1f %d" $name $worst [llength $items]]
    }
    close $channel
    puts [format "eco: worst clock slew %.1f ps on the routed wires, %d nets with a pin over %.1f ps" [worst_clock_slew] \
        [dict size $slow] $eco_clock_slew_limit]

    # The nets that the hold repair can try are those into and out of the registers within reach of the margin. Their
    # extracted wires against the global route's estimate at the technology's layer RC set the repair's scale, such
    # that the scaled estimate lies at or below the extraction on 96% of them.
    set sample {}
    foreach corner $corners {
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 20000 -endpoint_path_count 1 \
                -slack_max [expr {$eco_hold_margin + $eco_reroute_allowance + 10.0}]] {
            dict set sample [get_full_name [get_nets -of_objects [get_property $path endpoint]]] 1
            set start [get_property $path startpoint]
            if {[get_property $start direction] eq "output"} {
                dict set sample [get_full_name [get_nets -of_objects $start]] 1
            }
        }
    }
    set channel [open $out/reports/eco_sample.txt w]
    puts $channel [join [dict keys $sample] \n]
    close $channel
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 7} continue
        lassign [est::dblayer_wire_rc $layer] resistance capacitance
        foreach corner $corners {
            set_layer_rc -layer [$layer getName] -corner $corner -resistance [expr {$resistance * 1e-9}] \
                -capacitance [expr {$capacitance * 1e9}]
        }
    }
    estimate_parasitics -global_routing -spef_file $out/reports/eco_estimate.spef
    set ratio [exec python3 flow/lib/spef_compare.py ratio $out/reports/eco_measure.spef \
        $out/reports/eco_estimate_[lindex $corners 0].spef 0.96 $out/reports/eco_sample.txt]
    if {![regexp {scale ([0-9.]+)$} $ratio -> scale] || $scale <= 0.0 || $scale > 1.0} {
        error "eco: no estimate scale from '$ratio'"
    }
    set channel [open $out/reports/eco_scale.txt w]
    puts $channel $scale
    close $channel
    puts "eco: extracted against estimated wires of the [dict size $sample] nets near a hold miss: $ratio"
    exit
}

# The repair estimates every net that it changes or only tries from the global route, and keeps that estimate in
# place of the extracted wires. At the technology's layer RC the estimate was 1.67 times the extraction at the
# median of 2,806 sampled nets, and 1.56 and 1.35 times on two scan links, which the repair then took as repaired
# and which ended at +0.4 and +1.0 ps once routed (run release-1). So the estimate is made from the share of the
# layers' RC that the measure step found at or below the extraction on 96% of the nets near a hold miss, and after
# each round every net whose pins the repair left as they were gets its extracted wires back before hold is measured
# again.
proc net_pins {} {
    set pins {}
    foreach net [[block_db] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        dict set pins [$net getName] [lsort [concat $names [lmap bterm [$net getBTerms] { $bterm getName }]]]
    }
    return $pins
}

proc changed_nets {before} {
    set changed {}
    dict for {name pins} [net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}

proc restore_extraction {changed} {
    global out corners
    set channel [open $out/reports/eco_changed.txt w]
    puts $channel [join $changed \n]
    close $channel
    puts [exec python3 flow/lib/spef_filter.py $out/reports/eco_measure.spef $out/reports/eco_changed.txt \
        $out/reports/eco_restore.spef]
    foreach corner $corners {
        read_spef -corner $corner $out/reports/eco_restore.spef
    }
}

proc hold_wns {} {
    global corners
    return [tcl::mathfunc::min {*}[lmap corner $corners { sta::worst_slack -corner $corner -min }]]
}

set channel [open $out/reports/eco_scale.txt]
set eco_estimate_scale [string trim [read $channel]]
close $channel
if {![string is double -strict $eco_estimate_scale]} {
    error "eco: eco_scale.txt holds no scale"
}
puts "eco $mode: the repair estimates wires at $eco_estimate_scale of the layers' RC"
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 7} continue
    lassign [est::dblayer_wire_rc $layer] resistance capacitance
    foreach corner $corners {
        set_layer_rc -layer [$layer getName] -corner $corner -resistance [expr {$resistance * 1e-9 * $eco_estimate_scale}] \
            -capacitance [expr {$capacitance * 1e9 * $eco_estimate_scale}]
    }
}

# nets changed by an earlier mode's session keep their estimate
set start_pins [net_pins]
set changed {}
if {$mode ne "func"} {
    set channel [open $out/reports/eco_changed.txt]
    set changed [split [string trim [read $channel]] \n]
    close $channel
}
restore_extraction $changed
read_constraints $mode

set slow {}
if {$mode eq "func"} {
    set channel [open $out/reports/eco_nets.txt]
    foreach line [split [string trim [read $channel]] \n] {
        if {$line eq ""} continue
        if {![regexp {^(\S+) ([0-9.]+) ([0-9]+)$} $line -> name worst count]} {
            error "eco: cannot read the line '$line' of eco_nets.txt"
        }
        dict set slow $name $worst
    }
    close $channel
}
set margin [expr {$eco_hold_margin + $eco_reroute_allowance}]
set wns [hold_wns]
puts [format "eco $mode: %d clock nets to mend, hold WNS %.2f ps on the extracted wires" [dict size $slow] $wns]

set touched {}
set moved {}
if {[dict size $slow] || $wns < $margin} {
    set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
    set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
    global_route -start_incremental
    dict for {name worst} $slow {
        set net [[block_db] findNet $name]
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            error "eco: clock net $name has no cell driving it"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        lappend touched $net
        set upsized 0
        foreach list $clock_upsizes {
            set index [lsearch -exact $list $master]
            if {$index >= 0 && $index < [llength $list] - 1} {
                $inst swapMaster [[ord::get_db] findMaster [lindex $list end]]
                puts "eco: [$inst getName] upsized from $master to [lindex $list end]"
                lappend moved $inst
                set upsized 1
            }
        }
        if {$upsized} continue

        # split along the longer side of the loads' box, at the median; the half further from the driver moves
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [list [$iterm getInst] [[$iterm getMTerm] getName]] : [continue]} }]
        if {[llength $loads] < 2} {
            error "eco: clock net $name has one load and a driver at the top of its list"
        }
        lassign [centre [$inst getBBox]] from_x from_y
        set xs [lmap item $loads { lindex [centre [[lindex $item 0] getBBox]] 0 }]
        set ys [lmap item $loads { lindex [centre [[lindex $item 0] getBBox]] 1 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -integer -index 1 [lmap item $loads { list $item [lindex [centre [[lindex $item 0] getBBox]] $axis] }]]
        set half [expr {[llength $sorted] / 2}]
        set low [lmap pair [lrange $sorted 0 [expr {$half - 1}]] { lindex $pair 0 }]
        set high [lmap pair [lrange $sorted $half end] { lindex $pair 0 }]
        set far [expr {[lindex [list $from_x $from_y] $axis] < [lindex $sorted $half 1] ? $high : $low}]
        set index 0
        while {[[block_db] findInst clkbuf_eco_$index] ne "NULL"} {
            incr index
        }
        set copy [split_clock_driver $inst $far clkbuf_eco_$index]
        lappend moved $copy
        lappend touched [[$copy findITerm A] getNet] [[lindex [lmap iterm [$copy getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
        puts [format "eco: %s split, %d of its %d loads to %s" $name [llength $far] [llength $loads] clkbuf_eco_$index]
    }

    # hold in rounds, each judged on the extracted wires of every net that the repair left unchanged
    set existing {}
    foreach inst [[block_db] getInsts] {
        dict set existing [$inst getName] 1
    }
    for {set round 1} {$round <= 4 && $wns < $margin} {incr round} {
        repair_timing -hold -hold_margin $margin -max_utilization 80
        set added {}
        foreach inst [[block_db] getInsts] {
            if {![dict exists $existing [$inst getName]]} {
                lappend added $inst
                dict set existing [$inst getName] 1
            }
        }
        lappend moved {*}$added

        # Only the new and resized cells move in legalisation; the others keep their places and wires.
        set locked {}
        foreach inst [[block_db] getInsts] {
            if {$inst in $added || [$inst getPlacementStatus] ne "PLACED"} continue
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }

        set changed [lsort -unique [concat $changed [changed_nets $start_pins]]]
        restore_extraction $changed
        set wns [hold_wns]
        puts [format "eco $mode: round %d added %d cells, hold WNS %.2f ps, %d nets estimated" $round [llength $added] \
            $wns [llength $changed]]
    }
    if {$wns < $margin} {
        puts [format "eco $mode: hold WNS %.2f ps is still under the %.1f ps margin after the last round" $wns $margin]
    }
    foreach inst $moved {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend touched [$iterm getNet]
            }
        }
    }
    set touched [lsort -unique $touched]
    global_route -end_incremental

    # the clock nets that changed are routed again with the data nets
    foreach net $touched {
        if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

puts "eco $mode: [dict size $slow] clock nets mended, [llength $moved] cells added or resized, [llength $touched] nets touched"
set channel [open $out/reports/eco_changed.txt w]
puts $channel [join $changed \n]
close $channel
save_stage 5_3_eco_$mode

source flow/lib/stage.tcl
source flow/lib/timing.tcl

# Clock slew on the routed layout. The tree is built and repaired on estimates, and a net whose extracted wires still
# give a clock pin more than the ECO's limit gets its driver upsized or, at the top of its list, a copy of its driver
# for the half of its loads that lies further off.
# Hold is then repaired on the same extracted wires, where an endpoint misses it at any corner.
# Extraction drops the router's patches from the database, so the wires are extracted in a session of their own
# (ECO_STEP=measure, which writes the slow nets to reports/eco_nets.txt and the wires to reports/eco_measure.spef)
# and mended in another (ECO_STEP=repair).
open_stage_corners 5_2_detail_route
set ::clock_tree_built 1

# The SDC's limit is 60 ps; the project's clock-tree check reads the same extraction, and the ECO leaves 2 ps.
# Hold is repaired to 5 ps, the flow's own margin: repaired to 3 ps, run route-3 ended at +1.95 ps at FF once the
# new cells were routed in.
set eco_clock_slew_limit 58.0
set eco_hold_margin 5.0

# The port budgets take their reference register from the clock arrivals when the constraints are read, so they
# are read once the extracted wires are in.
proc read_constraints {} {
    read_flow_constraints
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

if {$::env(ECO_STEP) eq "measure"} {
    extract
    read_constraints
    set slow [slow_clock_nets $eco_clock_slew_limit]
    set channel [open $out/reports/eco_nets.txt w]
    dict for {name items} $slow {
        set worst [tcl::mathfunc::max {*}[lmap item $items { get_property [sta_pin {*}$item] slew_max }]]
        puts $channel [format "%s %.1f %d" $name $worst [llength $items]]
    }
    close $channel
    puts [format "eco: worst clock slew %.1f ps on the routed wires, %d nets with a pin over %.1f ps" [worst_clock_slew] \
        [dict size $slow] $eco_clock_slew_limit]
    exit
}

set slow {}
set channel [open $out/reports/eco_nets.txt]
foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} continue
    if {![regexp {^(\S+) ([0-9.]+) ([0-9]+)$} $line -> name worst count]} {
        error "eco: cannot read the line '$line' of eco_nets.txt"
    }
    dict set slow $name $worst
}
close $channel

foreach corner $corners {
    read_spef -corner $corner $out/reports/eco_measure.spef
}
read_constraints
set hold_wns [tcl::mathfunc::min {*}[lmap corner $corners { sta::worst_slack -corner $corner -min }]]
puts [format "eco: %d clock nets to mend, hold WNS %.1f ps on the extracted wires" [dict size $slow] $hold_wns]

set touched {}
set moved {}
if {[dict size $slow] || $hold_wns < $eco_hold_margin} {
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

    # hold, with the cells that the repair adds found by name
    set existing {}
    foreach inst [[block_db] getInsts] {
        dict set existing [$inst getName] 1
    }
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization 80
    foreach inst [[block_db] getInsts] {
        if {![dict exists $existing [$inst getName]]} {
            lappend moved $inst
        }
    }

    # Only the new and resized cells move in legalisation; the others keep their places and wires.
    set locked {}
    foreach inst [[block_db] getInsts] {
        if {$inst in $moved || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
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

    # A detailed route of the touched nets alone stopped on a pin that it left without access (DRT-1231 on an
    # untouched scan enable pin, run route-3), so every data wire is routed again on the global route's guides.
    # The clock nets keep the wires that the hold repair was timed on, unless the ECO changed them: routed again,
    # they moved the arrivals of a scan link's two registers and left hold at -0.6 ps at FF (run closure-1).
    foreach net [[block_db] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK" && $net ni $touched} continue
        odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $out/reports/drc_eco.rpt -verbose 1
    global_connect
    check_supplies
}

puts "eco: [dict size $slow] clock nets mended, [llength $moved] cells added or resized, [llength $touched] nets touched"

save_stage 5_3_eco

source flow/lib/scan_stitch.tcl

# The chains were stitched by location before the tree existed, so neighbours in a chain often sit on different leaf
# buffers or behind different clock gates, and the skew between them costs hold buffers on the scan links. Each chain
# keeps its own flops, and so its clock and length, and is stitched again leaf by leaf.

# the scan input pin on a net, directly or through buffers that the placement's repair added
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set cell [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* [[$cell getMaster] getName]] && $pin eq "SI"} {
            lappend loads $iterm
        } elseif {[regexp {^BUF} [[$cell getMaster] getName]] && $pin eq "A"} {
            lappend loads {*}[scan_loads [[$cell findITerm Y] getNet]]
        }
    }
    return $loads
}

proc traced_chain {block chain} {
    set net [scan_input_net $block [$block findBTerm "scan_in\[$chain\]"]]
    set flops {}
    set limit [llength [$block getInsts]]
    while 1 {
        set loads [scan_loads $net]
        if {![llength $loads]} break
        if {[llength $loads] > 1} {
            error "scan restitch: chain $chain forks after [llength $flops] flops"
        }
        set flop [[lindex $loads 0] getInst]
        lappend flops $flop
        if {[llength $flops] > $limit} {
            error "scan restitch: chain $chain loops"
        }
        set net [[$flop findITerm QN] getNet]
    }
    return $flops
}

# A synchroniser's first stage and the flop after it move as one link.
proc chain_units {flops} {
    set units {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set flop [lindex $flops $index]
        if {[string match *stage1* [$flop getName]]} {
            set second [lindex $flops [expr {$index + 1}]]
            if {$second eq "" || $second ne [next_stage $flop]} {
                error "scan restitch: [$flop getName] is not followed by its second stage"
            }
            lappend units [list $index [list $flop $second]]
            incr index
        } else {
            lappend units [list $index [list $flop]]
        }
    }
    return $units
}

# the clock gates above a flop, from the root down
proc clock_gates {flop} {
    set gates {}
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set gates [linsert $gates 0 [$cell getName]]
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    return $gates
}

# Units are grouped by the net on their first flop's clock pin, and the groups by the clock gates above them. The
# gated branches are clocked tens of picoseconds after the ungated one, so the gate groups follow each other from
# a later mean clock arrival to an earlier one, and the few links between them need no hold buffer. Inside a
# gate group, the leaf groups follow the order of their members' mean position along the old chain, and inside a
# leaf group the old order stands, so those links run between near neighbours.
proc leaf_order {units} {
    set leaves {}
    set arrivals {}
    foreach unit $units {
        lassign $unit index flops
        set flop [lindex $flops 0]
        set gates [clock_gates $flop]
        dict lappend leaves $gates [[$flop findITerm CLK] getNet] $unit
        dict lappend arrivals $gates [get_property [sta_pin $flop CLK] arrival_max_rise]
    }
    set domains {}
    dict for {gates times} $arrivals {
        lappend domains [list $gates [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
    # The chain's ends are port registers, held within the port-register skew of the mean arrival, so the order
    # starts at the gate group nearest the chain's mean and wraps round from the earliest group to the latest once.
    set domains [lsort -real -decreasing -index 1 $domains]
    set all_times [concat {*}[dict values $arrivals]]
    set mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
    set start 0
    set nearest ""
    foreach domain $domains {
        set distance [expr {abs([lindex $domain 1] - $mean)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set start [lsearch -exact $domains $domain]
        }
    }
    set domains [concat [lrange $domains $start end] [lrange $domains 0 [expr {$start - 1}]]]
    set ordered {}
    foreach domain $domains {
        set groups {}
        foreach {leaf unit} [dict get $leaves [lindex $domain 0]] {
            dict lappend groups $leaf $unit
        }
        set keys {}
        dict for {leaf members} $groups {
            set mean [expr {double([tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]]) / [llength $members]}]
            lappend keys [list $leaf $mean]
        }
        foreach key [lsort -real -index 1 $keys] {
            foreach unit [lsort -integer -index 0 [dict get $groups [lindex $key 0]]] {
                lappend ordered {*}[lindex $unit 1]
            }
        }
    }
    return $ordered
}

proc leaf_crossings {flops} {
    set crossings 0
    set previous ""
    foreach flop $flops {
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
            incr crossings
        }
        set previous $leaf
    }
    return $crossings
}

# A buffer that drove a scan input alone loses its load here and goes.
proc remove_idle_buffers {block nets} {
    set removed 0
    while {[llength $nets]} {
        set next {}
        foreach net [lsort -unique $nets] {
            if {[llength [$net getBTerms]]} continue
            set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
            if {[llength $loads]} continue
            set driver [net_driver $net]
            if {$driver eq "NULL"} continue
            set cell [$driver getInst]
            if {![regexp {^BUF} [[$cell getMaster] getName]]} continue
            lappend next [[$cell findITerm A] getNet]
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $net
            incr removed
        }
        set nets $next
    }
    return $removed
}

# clock arrivals for the gate groups
estimate_parasitics -placement
set block [block_db]
set chains {}
set released {}
for {set chain 0} {$chain < 8} {incr chain} {
    set flops [traced_chain $block $chain]
    set clock [clock_port [lindex $flops 0]]
    foreach flop $flops {
        if {[clock_port $flop] ne $clock} {
            error "scan restitch: chain $chain mixes clocks $clock and [clock_port $flop]"
        }
    }
    set ordered [leaf_order [chain_units $flops]]
    puts [format "scan restitch: chain %d on %s, %d flops, %d leaf changes before, %d after" $chain $clock \
        [llength $flops] [leaf_crossings $flops] [leaf_crossings $ordered]]

    set net [scan_input_net $block [$block findBTerm "scan_in\[$chain\]"]]
    foreach flop $ordered {
        set si [$flop findITerm SI]
        lappend released [$si getNet]
        $si disconnect
        $si connect $net
        set net [[$flop findITerm QN] getNet]
    }
    # the old last link into the port's buffer may hang on repeaters of its own
    set port [$block findBTerm "scan_out\[$chain\]"]
    set driver [net_driver [$port getNet]]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        lappend released [[[$driver getInst] findITerm A] getNet]
    }
    drive_scan_output $block $port $net
    lappend chains [list $chain $clock $ordered]
}
puts "scan restitch: [remove_idle_buffers $block $released] buffers without a load removed"

# Moved in this session, the scan inputs left the timer with stale delays: one flop's QN read 55 ps at SS in place
# of 108 ps, and the hold repair that followed stopped at -19 ps at FF. The timer is told that the netlist changed.
sta::network_changed
sta::delays_invalid

# the chain report, which the scan-shift check reads, in the new order
set report [open $out/reports/scan_chains.txt w]
foreach item $chains {
    lassign $item chain clock flops
    puts $report [format "chain %d clock %s flops %d inverts %s" $chain $clock [llength $flops] \
        [expr {[llength $flops] % 2 ? "yes" : "no"}]]
    foreach flop $flops {
        puts $report "    [$flop getName]"
    }
}
close $report

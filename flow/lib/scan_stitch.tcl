# the clock port that reaches a flop, back through clock gates, buffers and inverters
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "no clock port reaches [$flop getName]"
}

# The flop whose data input a synchroniser's first stage drives, directly or through one buffer or inverter.
proc next_stage {flop} {
    set nets [list [[$flop findITerm QN] getNet]]
    for {set level 0} {$level < 2} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set cell [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [[$cell getMaster] getName]
                if {[string match SDF* $master] && $pin eq "D"} {
                    return $cell
                }
                if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
                    lappend next [[$cell findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return NULL
}

# Links of the chains, each {x y flops}: one flop, or a synchroniser's first stage followed by its second,
# so that the first stage feeds the next flop alone and never ends a chain.
proc chain_links {flops} {
    set taken {}
    set links {}
    foreach flop $flops {
        if {![string match *stage1* [$flop getName]]} continue
        set second [next_stage $flop]
        if {$second eq "NULL" || [lsearch -exact $flops $second] < 0} {
            error "no second stage follows [$flop getName] on its clock"
        }
        dict set taken [$flop getName] 1
        dict set taken [$second getName] 1
        lassign [$flop getLocation] x y
        lappend links [list $x $y [list $flop $second]]
    }
    foreach flop $flops {
        if {[dict exists $taken [$flop getName]]} continue
        lassign [$flop getLocation] x y
        lappend links [list $x $y [list $flop]]
    }
    return $links
}

proc link_flops {links} {
    return [concat {*}[lmap link $links { lindex $link 2 }]]
}

# Boustrophedon order over horizontal strips, north-bound or south-bound.
proc snake {links strip north} {
    if {![llength $links]} {
        return {}
    }
    set bottom [tcl::mathfunc::min {*}[lmap link $links { lindex $link 1 }]]
    set strips {}
    foreach link $links {
        dict lappend strips [expr {([lindex $link 1] - $bottom) / $strip}] $link
    }
    set order [lsort -integer [dict keys $strips]]
    if {!$north} {
        set order [lreverse $order]
    }
    set ordered {}
    set east 1
    foreach index $order {
        set row [lsort -integer -index 0 [dict get $strips $index]]
        lappend ordered {*}[expr {$east ? $row : [lreverse $row]}]
        set east [expr {!$east}]
    }
    return $ordered
}

# The links cut by x into the given number of columns of equal flop counts, each column ordered north along its
# west half and back south along its east half, so that every chain starts and ends at the south edge.
proc order_chains {links count strip} {
    set links [lsort -integer -index 0 $links]
    set total [llength [link_flops $links]]
    set columns {}
    set column {}
    set filled 0
    set index 1
    foreach link $links {
        lappend column $link
        incr filled [llength [lindex $link 2]]
        if {$index < $count && $filled >= round(double($index) * $total / $count)} {
            lappend columns $column
            set column {}
            incr index
        }
    }
    lappend columns $column

    set chains {}
    foreach column $columns {
        set half [expr {[llength $column] / 2}]
        set west [lrange $column 0 [expr {$half - 1}]]
        set east [lrange $column $half end]
        lappend chains [link_flops [concat [snake $west $strip 1] [snake $east $strip 0]]]
    }
    return $chains
}

# Every port has a buffer of its own beside its pin. The scan ports have none yet, since the RTL leaves scan_in
# unread and ties scan_out low.
proc port_buffer {block port input output} {
    set master [[ord::get_db] findMaster [kit_cell BUFx2 [lindex $::flavours 0]]]
    set name [string map {[ _ ] {}} [$port getName]]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    lassign [centre [$port getBBox]] x y
    set die [$block getCoreArea]
    set x [expr {min(max($x, [$die xMin]), [$die xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$die yMin]), [$die yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# the net behind a scan input's buffer
proc scan_input_net {block port} {
    set net [$port getNet]
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[regexp {^BUF} [[$cell getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            return [[$cell findITerm Y] getNet]
        }
    }
    set buffered [odb::dbNet_create $block "[string map {[ _ ] {}} [$port getName]]_buffered"]
    port_buffer $block $port $net $buffered
    return $buffered
}

# The tie on a scan output gives way to the chain's last output, through the port's buffer.
proc drive_scan_output {block port net} {
    set port_net [$port getNet]
    set driver [net_driver $port_net]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $net
        return
    }
    $port disconnect
    # The tie's net may bear the port's name, which a written netlist would read as the port itself, joining the
    # tie to the chain's output: it takes a name of its own.
    if {[$port_net getName] eq [$port getName]} {
        $port_net rename "[string map {[ _ ] {}} [$port getName]]_tie"
    }
    set port_net [odb::dbNet_create $block "[string map {[ _ ] {}} [$port getName]]_port"]
    $port connect $port_net
    port_buffer $block $port $net $port_net
}

proc stitch_chain {block chain flops} {
    set net [scan_input_net $block [$block findBTerm "scan_in\[$chain\]"]]
    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_[$flop getName]"]
            $output connect $net
        }
    }
    drive_scan_output $block [$block findBTerm "scan_out\[$chain\]"] $net
}

# Tie cells left without a load by the stitching go.
proc remove_idle_ties {block} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} continue
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set net [$output getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        } elseif {$net eq "NULL"} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

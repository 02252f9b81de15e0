source flow/lib/stage.tcl

set input $::env(CHECK_INPUT)
set spef $::env(CHECK_SPEF)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set check "clock-tree $mode/$corner"

# the specification's clock slew limit, and the port-register bar of the kit (ASAP7: 30 ps from the mean arrival)
set slew_limit 60.0
set skew_limit 30.0

proc give_up {message} {
    global check
    puts "FAIL $check: $message"
    exit 1
}

foreach file [list $input $spef [file rootname $spef].source] {
    if {![file exists $file]} {
        give_up "no file $file"
    }
}
set channel [open [file rootname $spef].source]
set parasitics [string trim [read $channel]]
close $channel

# one corner in this session, as sign-off times them
source $kit_dir/liberty_suppressions.tcl
foreach lib [concat [kit_cell_libs $corner $flavours] [kit_macro_libs $macro_masters]] {
    read_liberty $lib
}
read_db $input
set ::clock_tree_built 1
read_mode_constraints $mode
set_propagated_clock [all_clocks]
read_spef $spef

# Shift holds scan_en at 1, and the timer then passes no rising edge through a clock gate whose SE is constant,
# which leaves every register behind a gate without an arrival. The constant moves from the port to the scan
# flops' SE pins alone, so the gates stay in the path and pass the clock as the open gates do on silicon.
if {$mode eq "shift"} {
    set scan_enables [get_pins -of_objects [get_cells * -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
    if {![llength $scan_enables]} {
        give_up "no scan flop found"
    }
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $scan_enables
}

# every pin of a clock's network below its port: buffers and inverters, clock gates' CLK and GCLK, and the clock
# pins of registers and memories, each with what it is
proc clock_network {port} {
    set found {}
    set bterm [[ord::get_db_block] findBTerm $port]
    set nets {}
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        set nets [get_nets -quiet [[$bterm getNet] getName]]
    }
    if {![llength $nets]} {
        give_up "no net on the clock port $port"
    }
    set seen {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set name [get_full_name $net]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            foreach pin [get_pins -quiet -of_objects $net] {
                if {[sta::object_type $pin] ne "Pin" || [get_property $pin direction] ne "input"} continue
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                set port_name [get_property $pin lib_pin_name]
                if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                    set output [get_pins -of_objects $cell -filter "direction == output"]
                    lappend found [list repeater $pin] [list repeater $output]
                    lappend next {*}[get_nets -quiet -of_objects $output]
                } elseif {[regexp {^ICG} $master] && $port_name eq "CLK"} {
                    set output [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
                    lappend found [list gate $pin] [list gate $output]
                    lappend next {*}[get_nets -quiet -of_objects $output]
                } elseif {$master in $::macro_masters} {
                    lappend found [list memory $pin]
                } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
                    lappend found [list register $pin]
                } else {
                    lappend found [list other $pin]
                }
            }
        }
        set nets [lmap net $next { expr {$net eq "NULL" ? [continue] : $net} }]
    }
    return $found
}

# register clock pin latencies as sign-off's port budgets count them, midway between early and late
proc register_latencies {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        give_up "$clock has no propagated arrival at its registers"
    }
    set latencies {}
    dict for {pin corners} $pins {
        dict set latencies [get_full_name [$pin instance]] [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
    return [list $latencies [sta::time_sta_ui [lindex [dict values $means] 0]]]
}

set report_path $out/${mode}_$corner.txt
set report [open $report_path w]
set faults {}
set lines {}

# every clock pin of a register, memory or clock gate, each of which one of the trees must reach
set clock_pins {}
foreach cell [get_cells * -filter "ref_name =~ SDF* || ref_name =~ DFF* || ref_name =~ DHL* || ref_name =~ DLL* || ref_name =~ ICG*"] {
    foreach pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] {
        dict set clock_pins [get_full_name $pin] 1
    }
}
foreach cell [get_cells * -filter [join [lmap master $macro_masters { string cat "ref_name == " $master }] " || "]] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
            dict set clock_pins [get_full_name $pin] 1
        }
    }
}

# clock slew at every pin of both trees
set reached {}
foreach clock {clk hclk} {
    set worst 0.0
    set worst_pin ""
    set over 0
    set counted 0
    set kinds {}
    foreach item [clock_network $clock] {
        lassign $item kind sta
        set label [get_full_name $sta]
        dict set reached $label 1
        set slew [get_property $sta slew_max]
        if {![string is double -strict $slew] || $slew <= 0.0} {
            lappend faults "no slew at $label ($slew)"
            continue
        }
        incr counted
        dict incr kinds $kind
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $label
        }
        if {$slew > $slew_limit} {
            incr over
            puts $report [format "slew %.1f ps at %s (%s)" $slew $label $kind]
        }
    }
    if {$over} {
        lappend faults [format "%s: %d clock pins over %.0f ps, worst %.1f ps at %s" $clock $over $slew_limit $worst $worst_pin]
    }
    lappend lines [format "%s: %d clock pins (%s), worst slew %.1f ps at %s, %d over %.0f ps" $clock $counted \
        [join [lmap {kind count} $kinds { string cat $count " " $kind }] {, }] $worst $worst_pin $over $slew_limit]
}

set missed [lmap pin [dict keys $clock_pins] { expr {[dict exists $reached $pin] ? [continue] : $pin} }]
if {[llength $missed]} {
    lappend faults "[llength $missed] clock pins lie on neither tree, such as [lrange $missed 0 2]"
    foreach pin $missed {
        puts $report "clock pin on no tree: $pin"
    }
}

# Port registers: those that take a port's input or drive an output, on the clock that they are timed by.
# rst_n reaches only the reset synchroniser as an asynchronous input, and scan_en is held in every mode.
set skipped_ports {clk hclk rst_n scan_en}

# The registers that drive an output, back through its buffers. The timer's own fanin search crashes on a port
# that a tie cell drives, so a tie ends the search here.
proc output_sources {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return {}
    }
    set net [get_nets -quiet [[$bterm getNet] getName]]
    for {set depth 0} {$depth < 16 && [llength $net]} {incr depth} {
        set driver [lindex [lmap pin [get_pins -quiet -of_objects $net] {
            expr {[sta::object_type $pin] eq "Pin" && [get_property $pin direction] eq "output" ? $pin : [continue]}
        }] 0]
        if {$driver eq ""} {
            return {}
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[regexp {^TIE} $master]} {
            return {}
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
                return [list $driver]
            }
            return [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat]
        }
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    return {}
}

set port_registers {}
set unregistered {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$name in $skipped_ports || ($bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND})} continue
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
        set pins [output_sources $name]
    }
    set registers 0
    foreach pin $pins {
        if {[sta::object_type $pin] ne "Pin" || [string first / [get_full_name $pin]] < 0} continue
        set cells [get_cells -quiet -of_objects $pin]
        if {[llength $cells] != 1} continue
        dict set port_registers [get_full_name $cells] $name
        incr registers
    }
    if {!$registers} {
        lappend unregistered $name
    }
}
if {![dict size $port_registers]} {
    give_up "no register found on a port path"
}

foreach clock {clk hclk} {
    lassign [register_latencies $clock] latencies mean
    set values [dict values $latencies]
    set found {}
    dict for {inst port} $port_registers {
        if {[dict exists $latencies $inst]} {
            dict set found $inst [dict get $latencies $inst]
        }
    }
    if {![dict size $found]} {
        lappend faults "$clock: no port register has an arrival"
        continue
    }
    set deviation 0.0
    set deviant ""
    foreach {inst latency} $found {
        if {abs($latency - $mean) > $deviation} {
            set deviation [expr {abs($latency - $mean)}]
            set deviant $inst
        }
        if {abs($latency - $mean) > $skew_limit} {
            puts $report [format "port register %s (%s) at %.1f ps, %.1f ps from the mean %.1f ps" $inst \
                [dict get $port_registers $inst] $latency [expr {$latency - $mean}] $mean]
        }
    }
    set port_values [dict values $found]
    set spread [expr {[tcl::mathfunc::max {*}$port_values] - [tcl::mathfunc::min {*}$port_values]}]
    if {$deviation > $skew_limit} {
        lappend faults [format "%s: port register %s %.1f ps from the mean arrival, over %.0f ps" $clock $deviant $deviation $skew_limit]
    }
    lappend lines [format "%s: insertion delay %.1f ps, the mean over %d registers (%.1f to %.1f ps); %d port registers within %.1f ps of the mean, spread %.1f ps" \
        $clock $mean [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [dict size $found] $deviation $spread]
}

# a port register that no clock reaches
set timed {}
foreach clock {clk hclk} {
    dict for {inst latency} [lindex [register_latencies $clock] 0] { dict set timed $inst 1 }
}
foreach inst [dict keys $port_registers] {
    if {![dict exists $timed $inst]} {
        lappend faults "port register $inst ([dict get $port_registers $inst]) has no clock arrival"
    }
}

if {[llength $unregistered]} {
    lappend lines "ports without a register on their path: [join $unregistered { }]"
}
foreach line $lines {
    puts "$check: $line"
    puts $report $line
}
puts $report "parasitics: $parasitics"
close $report
if {[llength $faults]} {
    puts "FAIL $check: [lindex $faults 0]"
    foreach fault [lrange $faults 1 9] {
        puts "    $fault"
    }
    puts "    details in $report_path, parasitics $parasitics"
    exit 1
}
puts "PASS $check: slew at most $slew_limit ps and port registers within $skew_limit ps of the mean ($parasitics)"

set report $::env(CHECK_CHAINS)
set netlist $::env(CHECK_NETLIST)
set output $::env(CHECK_FLOPS)
set chains 8

proc fail {message} {
    puts "FAIL scan-shift: $message"
    exit 1
}

# the database names escape brackets, the netlist writes the whole name as an escaped identifier
proc bare_name {name} {
    regsub -all {\\(.)} $name {\1} name
    return $name
}

proc verilog_name {name} {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
        return $name
    }
    return "\\$name "
}

# instances of the netlist with the pins of each
if {[catch {open $netlist} channel]} {
    fail "cannot open the netlist $netlist"
}
set pins [dict create]
set instance ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell name]
        && $cell ni {module input output inout wire assign}} {
        set instance [bare_name [string trimleft $name \\]]
        dict set pins $instance {}
    }
    if {$instance ne ""} {
        foreach {-> pin} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(} $line] {
            dict lappend pins $instance $pin
        }
        if {[regexp {\)\s*;\s*$} $line]} {
            set instance ""
        }
    }
}
close $channel

# chain order from the stitching, one reference for each flop's output
if {[catch {open $report} channel]} {
    fail "cannot open the chain report $report"
}
set references {}
set listed [lrepeat $chains 0]
set placed [dict create]
set missing 0
set current -1
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) .* flops (\d+) } $line -> chain length]} {
        if {$chain >= $chains} {
            fail "the chain report names chain $chain, but the chip has $chains"
        }
        set current $chain
        continue
    }
    if {$current < 0 || ![string match "    *" $line]} {
        continue
    }
    set flop [string trim $line]
    set name [bare_name $flop]
    set position [expr {[lindex $listed $current] + 1}]
    lset listed $current $position
    if {[dict exists $placed $name]} {
        fail "chain $current: flop $position of $length, $flop, is listed already as [dict get $placed $name]"
    }
    dict set placed $name "chain $current flop $position"
    if {![dict exists $pins $name]} {
        puts "FAIL scan-shift: chain $current: flop $position of $length, $flop, is not in the netlist"
        incr missing
        continue
    }
    if {"QN" ni [dict get $pins $name] || "SI" ni [dict get $pins $name]} {
        puts "FAIL scan-shift: chain $current: flop $position of $length, $flop, has no QN and SI pins in the netlist"
        incr missing
        continue
    }
    lappend references "assign outputs\[$current\]\[$position\] = dut.[verilog_name $name].QN;"
}
close $channel
if {$missing > 0} {
    fail "$missing of [tcl::mathop::+ {*}$listed] flops in the chain report cannot be read in the netlist"
}

# every scan flop of the netlist on a chain
set scan_flops 0
set unlisted 0
dict for {name instance_pins} $pins {
    if {"SI" ni $instance_pins} {
        continue
    }
    incr scan_flops
    if {![dict exists $placed $name]} {
        incr unlisted
        if {$unlisted <= 10} {
            puts "FAIL scan-shift: scan flop $name of the netlist is on no chain of the report"
        }
    }
}
if {$unlisted > 0} {
    fail "$unlisted of $scan_flops scan flops in the netlist are on no chain of the report"
}

set channel [open $output w]
puts $channel "// from $report and $netlist"
puts $channel "localparam int LISTED_FLOPS \[CHAINS\] = '{[join $listed {, }]};"
puts $channel [join $references \n]
close $channel
puts "scan-shift: [llength $references] flops of $chains chains referenced in $output"

read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set chain $::env(BAD_CHAIN)
set change $::env(BAD_CHANGE)

# the chain's flops in the order of the report
set flops {}
set current -1
set channel [open $::env(BAD_CHAINS)]
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> number]} {
        set current $number
    } elseif {$current == $chain && [string match "    *" $line]} {
        lappend flops [string trim $line]
    }
}
close $channel
if {[llength $flops] < 4} {
    puts "BAD INPUT NOT MADE: the report lists [llength $flops] flops in chain $chain"
    exit 1
}

set middle [expr {[llength $flops] / 2}]
set first [$block findInst [lindex $flops $middle]]
set second [$block findInst [lindex $flops [expr {$middle + 1}]]]
set third [$block findInst [lindex $flops [expr {$middle + 2}]]]
foreach flop [list $first $second $third] name [lrange $flops $middle [expr {$middle + 2}]] {
    if {$flop eq "NULL" || [$flop findITerm SI] eq "NULL" || [[$flop findITerm SI] getNet] eq "NULL"} {
        puts "BAD INPUT NOT MADE: no scan flop $name with a connected scan input"
        exit 1
    }
}

# nets into the first, second and third flop's scan inputs
set into_first [[$first findITerm SI] getNet]
set into_second [[$second findITerm SI] getNet]
set into_third [[$third findITerm SI] getNet]

proc reconnect {flop net} {
    set iterm [$flop findITerm SI]
    $iterm disconnect
    $iterm connect $net
}

# The report stays as stitched. A cut leaves one flop out, which then takes its own output as before stitching,
# a swap trades the places of two neighbouring flops, and a removal takes one flop out of the netlist.
if {$change eq "cut"} {
    reconnect $second $into_first
    reconnect $first [[$first findITerm QN] getNet]
    set detail "[$first getName] (flop [expr {$middle + 1}] of [llength $flops]) left out"
} elseif {$change eq "swap"} {
    reconnect $second $into_first
    reconnect $first $into_third
    reconnect $third $into_second
    set detail "flops [expr {$middle + 1}] and [expr {$middle + 2}] of [llength $flops] ([$first getName], [$second getName]) swapped"
} elseif {$change eq "remove"} {
    reconnect $second $into_first
    set detail "flop [expr {$middle + 1}] of [llength $flops] ([$first getName]) taken out of the netlist"
    odb::dbInst_destroy $first
} else {
    puts "BAD INPUT NOT MADE: unknown change $change"
    exit 1
}

write_db $::env(BAD_OUTPUT)
puts "BAD INPUT: chain $chain: $detail"
puts "CHAIN LENGTH [llength $flops]"
puts "FLOP [expr {$middle + 1}] [lindex $flops $middle]"
puts "FLOP [expr {$middle + 2}] [lindex $flops [expr {$middle + 1}]]"

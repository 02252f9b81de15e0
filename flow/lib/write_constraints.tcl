source flow/lib/stage.tcl
source flow/lib/timing.tcl

# mean insertion delay of each clock on the final layout, in func, one figure a corner
set corners {SS TT FF}
open_stage_corners 6_final
foreach corner $corners {
    read_spef -corner $corner $out/6_final.spef
}
set ::clock_tree_built 1
read_mode_constraints func
set insertion {}
foreach clock {clk hclk} {
    set figures [lmap corner $corners { format "%s %.1f ps" $corner [mean_clock_arrival $clock $corner] }]
    lappend insertion [format "#   %-5s %s" $clock [join $figures {, }]]
}

# The final timing and sign-off load one corner a session, and each takes the register nearest that corner's mean.
# The file can name one register only, so it names the one whose early and late arrivals lie nearest those of the
# picks at SS and FF, the corners that are signed off, and states how far they lie from each corner's pick. Setup
# counts from the late arrival and hold from the early one, so both are matched, not the midway figure that picks
# the register.
set matched_corners {SS FF}
proc reference_register {clock} {
    global corners matched_corners
    lassign [::clock_arrival::measure $clock] name pins means
    set times {}
    dict for {pin by_corner} $pins {
        set vertex [lindex [$pin vertices] 0]
        foreach side {min max} {
            dict for {key time} [::clock_arrival::edges $vertex rise $side] {
                lassign $key key_clock corner edge
                if {$key_clock eq $name && $edge eq "rise"} {
                    dict set times [sta::get_full_name $pin] $corner $side $time
                }
            }
        }
    }
    set picks {}
    foreach corner $corners {
        set ranked [lmap {label by_corner} $times {
            set sides [dict get $by_corner $corner]
            set midway [expr {([dict get $sides min] + [dict get $sides max]) / 2}]
            list [expr {abs($midway - [dict get $means $corner])}] $label $sides
        }]
        dict set picks $corner [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    }
    set ranked [lmap {label by_corner} $times {
        set offsets [concat {*}[lmap corner $corners {
            lmap side {min max} { expr {[dict get $by_corner $corner $side] - [dict get $picks $corner $side]} }
        }]]
        set matched [concat {*}[lmap corner $corners {early late} $offsets {
            expr {$corner in $matched_corners ? [list $early $late] : [continue]}
        }]]
        list [tcl::mathfunc::max {*}[lmap offset $matched { expr {abs($offset)} }]] $label $offsets
    }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] worst label offsets
    if {[sta::time_sta_ui $worst] > 1.0} {
        error "no register of $clock lies within 1 ps of the own pick at $matched_corners ([format %.2f [sta::time_sta_ui $worst]] ps at best)"
    }
    set figures [lmap corner $corners {early late} [lmap offset $offsets { sta::time_sta_ui $offset }] {
        format "%s %+.2f and %+.2f ps" $corner $early $late
    }]
    return [list $label $figures]
}

set references {}
set reference_lines {}
foreach clock {clk hclk} {
    lassign [reference_register $clock] label offsets
    dict set references $clock $label
    lappend reference_lines [format "#   %-5s %s" $clock $label] [format "#         %s" [join $offsets {, }]]
}

# Each mode's files are replayed in a child interpreter that prints every constraint with its variables, loops and
# queries resolved, and keeps the files' comments. The sign-off tool's procedures are not loaded there:
# at_mean_arrival gives the clock and the named register's clock pin, so the port delays stay the specification's
# numbers.
proc sdc_word {word} {
    if {[regexp {^\[(get|all)_[a-z_]+( .*)?\]$} $word] || [regexp {^[-A-Za-z0-9_.*/]+$} $word]} {
        return $word
    }
    return "{$word}"
}

proc replay_sdc {files references} {
    set recorder [interp create]
    $recorder eval [list set references $references]
    $recorder eval {
        set lines {}
        proc query_text {query args} {
            return "\[[string trim "$query $args"]\]"
        }
        foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks} {
            interp alias {} $query {} query_text $query
        }
        proc at_mean_arrival {clock} {
            return [list -clock $clock -reference_pin "\[get_pins {[dict get $::references $clock]}\]"]
        }
        proc unknown {args} {
            lappend ::lines $args
            return ""
        }
    }
    $recorder alias source_check apply {{file} {
        if {$file ne "/opt/signoff/sdc.tcl"} {
            error "replay: only the sign-off tool's SDC procedures may be sourced, not $file"
        }
    }}
    $recorder eval {
        rename source {}
        proc source {file} {
            source_check $file
        }
    }
    set text {}
    foreach file $files {
        lappend text "" "# $file"
        set channel [open $file]
        set chunk ""
        foreach line [split [read $channel] \n] {
            append chunk $line \n
            if {![info complete $chunk]} continue
            set command [string trim $chunk]
            set chunk ""
            if {$command eq "" || [string index $command 0] eq "#"} {
                lappend text $command
                continue
            }
            $recorder eval {set lines {}}
            $recorder eval $command
            foreach words [$recorder eval {set lines}] {
                lappend text [join [lmap word $words { sdc_word $word }]]
            }
        }
        close $channel
    }
    interp delete $recorder
    regsub -all {\n{3,}} [join $text \n] "\n\n" text
    return [string trim $text]
}

file mkdir $out/views
foreach mode {func shift} {
    set channel [open $out/views/${design}_$mode.sdc w]
    puts $channel "# Mode $mode of $design, generated by flow/lib/write_constraints.tcl from the files named below."
    puts $channel "# Plain SDC in ps and fF. It sources no file and names only the block's ports, clocks, library cells and"
    puts $channel "# one register clock pin for each clock."
    puts $channel "#"
    puts $channel "# Every port delay counts from the clock's arrival at the register named by its -reference_pin. The block's"
    puts $channel "# own constraints refer the budgets to the register nearest the mean clock arrival, which they find when they"
    puts $channel "# are read on the layout. The flow's final timing and sign-off load one corner a session, so each takes the"
    puts $channel "# register nearest that corner's mean. This file can name one register for all corners. It names the one"
    puts $channel "# whose early and late arrivals lie nearest those of the picks at SS and FF, and the figures below give"
    puts $channel "# its early and late arrival less each corner's pick. The block timed alone against this file, with the netlist"
    puts $channel "# and the SPEF, then gives the worst slack of the final timing within 1 ps, which make check-views verifies"
    puts $channel "# at SS and FF."
    puts $channel [join $reference_lines \n]
    puts $channel "#"
    puts $channel "# The mean arrival follows the clock pin by the insertion delay below (mean over the registers, measured in"
    puts $channel "# func with the extracted wires; shift uses the same tree). The chip's tree must bring each clock to the"
    puts $channel "# block's pin that much ahead of the registers that talk to its ports. A reader that drops -reference_pin"
    puts $channel "# counts the budgets from the clock pin, and the block's inputs then gain and its outputs lose that figure."
    puts $channel [join $insertion \n]
    puts $channel ""
    puts $channel [replay_sdc $mode_sdc($mode) $references]
    puts $channel ""
    puts $channel "# The tree is built, so the clocks are propagated. Sign-off's procedures set this in the files above."
    puts $channel "set_propagated_clock \[all_clocks\]"
    close $channel
    puts "$out/views/${design}_$mode.sdc written"
}
puts "insertion delay:\n[join $insertion \n]"
puts "reference registers:\n[join $reference_lines \n]"

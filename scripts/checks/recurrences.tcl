source flow/lib/stage.tcl

set input $::env(CHECK_INPUT)
set spef $::env(CHECK_SPEF)
set check recurrences
set corner SS
set mode func

proc give_up {message} {
    global check
    puts "FAIL $check: $message"
    exit 1
}

# One-cycle recurrences, each a group of registers by their RTL names, with the section of the ZALAU-DCE
# specification that holds it. A name matches the flat registers of that name, one a bit, or one bit where it
# names the bit. ENGINE stands for each engine's index. Every name must match a register and every group must
# have a path back to itself, so that a name that the netlist no longer holds fails the check.
set recurrences {}

# phase accumulator, Refinement and Timing
lappend recurrences "engine ENGINE phase accumulator" {
    refine.gen_engine[ENGINE].engine_unit.tone.phase
}

# complex accumulators A0, A1 and A2, Refinement and Timing
lappend recurrences "engine ENGINE accumulator A0" {
    refine.gen_engine[ENGINE].engine_unit.accumulate.sum_real
    refine.gen_engine[ENGINE].engine_unit.accumulate.sum_imag
}
lappend recurrences "engine ENGINE accumulator A1" {
    refine.gen_engine[ENGINE].engine_unit.accumulate.weighted_sum_real
    refine.gen_engine[ENGINE].engine_unit.accumulate.weighted_sum_imag
}
lappend recurrences "engine ENGINE accumulator A2" {
    refine.gen_engine[ENGINE].engine_unit.accumulate.square_sum_real
    refine.gen_engine[ENGINE].engine_unit.accumulate.square_sum_imag
}

# Newton step, Refinement. The products and the division share two accumulator halves, and bit 2 of the flags
# is the division's add or subtract, taken from the sign of the last high half.
lappend recurrences "engine ENGINE Newton accumulator and division" {
    refine.gen_engine[ENGINE].engine_unit.newton.accumulator_low
    refine.gen_engine[ENGINE].engine_unit.newton.accumulator_high
    refine.gen_engine[ENGINE].engine_unit.newton.carry
    refine.gen_engine[ENGINE].engine_unit.newton.addend_flags[2]
}

# candidate frequency plus the Newton step, Refinement
lappend recurrences "candidate frequency update" {
    refine.candidate_stepped[0]
    refine.candidate_stepped[1]
    refine.candidate_stepped[2]
    refine.candidate_stepped[3]
    refine.candidate_stepped[4]
    refine.candidate_stepped[5]
}

# delay of one in the second butterfly of stage 4, FFT
lappend recurrences "FFT stage 4 delay of one" {
    fft.stage_4.butterfly_two.delay.flop_delay.line[0]
}

# running top three, Peak search and Timing
lappend recurrences "peak search top-three list" {
    peak_search.list
}

# running best cost with the assigned-peak mask, Pairing and Timing
lappend recurrences "pairing best-cost compare and select" {
    pairing.best_valid
    pairing.best_cost
    pairing.best_up
    pairing.best_down
    pairing.best_hypothesis
    pairing.mask_up
    pairing.mask_down
}

# weaker peak's power, Pairing
lappend recurrences "pairing weaker power" {
    pairing.finish_minimum
}

foreach file [list $input $spef [file rootname $spef].source] {
    if {![file exists $file]} {
        give_up "no file $file"
    }
}
set channel [open [file rootname $spef].source]
set parasitics [string trim [read $channel]]
close $channel

# setup at SS with the func constraints, which carry the OCV derates
source $kit_dir/liberty_suppressions.tcl
foreach lib [concat [kit_cell_libs $corner $flavours] [kit_macro_libs $macro_masters]] {
    read_liberty $lib
}
read_db $input
read_mode_constraints $mode
set_propagated_clock [all_clocks]
read_spef $spef

# registers by name less the cell's suffix, with and without the bit index
set registers {}
set engines {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    regsub {\$_[A-Z0-9_]*$} $name {} name
    dict lappend registers $name $cell
    if {[regsub {\[[0-9]+\]$} $name {} word]} {
        dict lappend registers $word $cell
    }
    if {[regexp {^refine\.gen_engine\[([0-9]+)\]\.} $name -> engine]} {
        dict set engines $engine 1
    }
}
set engines [lsort -integer [dict keys $engines]]
if {![llength $engines]} {
    give_up "no engine register found in $input"
}

# one group a recurrence and engine
set groups {}
foreach {label names} $recurrences {
    if {[string match *ENGINE* $label]} {
        foreach engine $engines {
            lappend groups [string map [list ENGINE $engine] $label] [string map [list ENGINE $engine] $names]
        }
    } else {
        lappend groups $label $names
    }
}

set report_path $out/recurrences.txt
set report [open $report_path w]
puts $report "setup at $corner, mode $mode, with the mode's OCV derates; parasitics $parasitics"
puts $report "worst path from each group's registers back to the group's registers\n"
set faults {}
set worst ""
set worst_label ""
set details {}
foreach {label names} $groups {
    set cells {}
    set unmatched {}
    foreach name $names {
        if {[dict exists $registers $name]} {
            lappend cells {*}[dict get $registers $name]
        } else {
            lappend unmatched $name
        }
    }
    set cells [lsort -unique $cells]
    if {[llength $unmatched]} {
        dict lappend faults $label "no register named [join $unmatched {, }]"
        puts $report "$label: no register named [join $unmatched {, }]"
        continue
    }

    # the worst path into each register's data pin, which leaves out the scan chain's paths to SI
    set data_pins [get_pins -of_objects $cells -filter "lib_pin_name == D"]
    set paths [find_timing_paths -from $cells -to $data_pins -path_delay max -sort_by_slack \
        -group_path_count [llength $data_pins] -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} {
        dict lappend faults $label "no path from its [llength $cells] registers back to them"
        puts $report "$label: [llength $cells] registers, no path back to them"
        continue
    }
    set reached {}
    foreach path $paths {
        dict set reached [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set line [format "%s: %d registers, %d reached from the group, worst slack %.1f ps, from %s to %s" \
        $label [llength $cells] [dict size $reached] $slack $start $end]
    puts "$check: $line"
    puts $report $line
    lappend details $label [list $cells $data_pins]

    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        dict lappend faults $label "no constrained path back to its registers"
        continue
    }
    # tests/checks/bad_inputs.sh (case recurrences) delays the best-cost loop with hold buffers, which must fail here
    if {$slack < 0.0} {
        dict lappend faults $label [format "slack %.1f ps from %s to %s" $slack $start $end]
    }
    if {[dict size $reached] < [llength $cells]} {
        dict lappend faults $label "[expr {[llength $cells] - [dict size $reached]}] of [llength $cells] registers have no path from the group"
    }
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_label $label
    }
}
close $report

# the worst path of each group in full
foreach {label pins} $details {
    lassign $pins cells data_pins
    set channel [open $report_path a]
    puts $channel "\n$label"
    close $channel
    report_checks -from $cells -to $data_pins -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 >> $report_path
}

set count [expr {[llength $groups] / 2}]
if {[dict size $faults]} {
    if {$worst eq ""} {
        set measured "no slack measured"
    } else {
        set measured [format "worst slack %.1f ps (%s)" $worst $worst_label]
    }
    puts "FAIL $check: [dict size $faults] of $count one-cycle recurrences fail at $corner with OCV, $measured"
    set shown 0
    dict for {label messages} $faults {
        foreach message $messages {
            if {[incr shown] <= 10} {
                puts "    $label: $message"
            }
        }
    }
    puts "    details in $report_path"
    exit 1
}
puts [format "PASS %s: %d one-cycle recurrences at %s with OCV, worst slack %.1f ps (%s), parasitics %s" \
    $check $count $corner $worst $worst_label $parasitics]

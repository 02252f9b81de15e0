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

# The one-cycle recurrences that the ZALAU-DCE specification names in its section Timing. Each entry gives the
# section that defines the recurrence, its register count from the RTL's widths and the patterns of its RTL
# registers. A pattern is matched against register names less the cell's suffix, with brackets taken literally,
# * and ? as wildcards, and ENGINE standing for each engine's index. A pattern that matches no register, or a
# count that differs, fails the recurrence, so a register that the netlist renamed or merged away shows here.
set recurrences {}

# phase accumulator
lappend recurrences "engine ENGINE phase accumulator" Refinement 16 {
    refine.gen_engine[ENGINE].engine_unit.tone.phase[*]
}

# complex accumulators
lappend recurrences "engine ENGINE accumulator A0" Refinement 44 {
    refine.gen_engine[ENGINE].engine_unit.accumulate.sum_real[*]
    refine.gen_engine[ENGINE].engine_unit.accumulate.sum_imag[*]
}
lappend recurrences "engine ENGINE accumulator A1" Refinement 56 {
    refine.gen_engine[ENGINE].engine_unit.accumulate.weighted_sum_real[*]
    refine.gen_engine[ENGINE].engine_unit.accumulate.weighted_sum_imag[*]
}
lappend recurrences "engine ENGINE accumulator A2" Refinement 68 {
    refine.gen_engine[ENGINE].engine_unit.accumulate.square_sum_real[*]
    refine.gen_engine[ENGINE].engine_unit.accumulate.square_sum_imag[*]
}

# The products and the division share two accumulator halves with a carry between them, and bit 2 of the flags
# is the division's add or subtract, taken from the sign of the last high half.
lappend recurrences "engine ENGINE Newton accumulator and division" Refinement 68 {
    refine.gen_engine[ENGINE].engine_unit.newton.accumulator_low[*]
    refine.gen_engine[ENGINE].engine_unit.newton.accumulator_high[*]
    refine.gen_engine[ENGINE].engine_unit.newton.carry
    refine.gen_engine[ENGINE].engine_unit.newton.addend_flags[2]
}

# candidate frequency plus the Newton step
lappend recurrences "candidate frequency update" Refinement 96 {
    refine.candidate_stepped[*][*]
}

# delay of one in the second butterfly of stage 4
lappend recurrences "FFT stage 4 delay of one" FFT 40 {
    fft.stage_4.butterfly_two.delay.flop_delay.line[0][*]
}

# running top three
lappend recurrences "peak search top-three list" "Peak search" 123 {
    peak_search.list[*]
}

# Registers of a group that no path from the group reaches by design. The list's group gate replaced its hold
# multiplexer, so the first entry's valid bit (bit 40) is set by any candidate over the threshold and reads no
# register of the list.
set unreachable {
    "peak search top-three list" {peak_search.list[40]}
}

# running best cost with the assigned-peak mask
lappend recurrences "pairing best-cost compare and select" Pairing 32 {
    pairing.best_valid
    pairing.best_cost[*]
    pairing.best_up[*]
    pairing.best_down[*]
    pairing.best_hypothesis[*]
    pairing.mask_up[*]
    pairing.mask_down[*]
}

# weaker peak's power
lappend recurrences "pairing weaker power" Pairing 32 {
    pairing.finish_minimum[*]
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

# registers by name less the cell's suffix
set registers {}
set engines {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    regsub {\$_[A-Z0-9_]*$} $name {} name
    dict lappend registers $name $cell
    if {[regexp {^refine\.gen_engine\[([0-9]+)\]\.} $name -> engine]} {
        dict set engines $engine 1
    }
}
set engines [lsort -integer [dict keys $engines]]

# Without an engine register the engine entries stay in once, with a wildcard, and fail for want of a match.
if {![llength $engines]} {
    set engines {*}
}

# one group a recurrence and engine
set groups {}
foreach {label section count patterns} $recurrences {
    if {[string match *ENGINE* $label]} {
        foreach engine $engines {
            lappend groups [string map [list ENGINE $engine] $label] $section $count \
                [string map [list ENGINE $engine] $patterns]
        }
    } else {
        lappend groups $label $section $count $patterns
    }
}

proc rtl_name {pin} {
    set name [get_full_name [get_cells -of_objects $pin]]
    regsub {\$_[A-Z0-9_]*$} $name {} name
    return $name
}

set report_path $out/recurrences.txt
set report [open $report_path w]
puts $report "One-cycle recurrences of the ZALAU-DCE specification (Timing), setup at $corner in mode $mode with the\
    mode's OCV derates, parasitics $parasitics, database $input\n"
set faults {}
set worst ""
set worst_label ""
set details {}
foreach {label section count patterns} $groups {
    puts $report "$label (specification, $section)"

    set cells {}
    foreach pattern $patterns {
        set glob [string map {[ \\[ ] \\]} $pattern]
        set matched {}
        dict for {name found} $registers {
            if {[string match $glob $name]} {
                lappend matched {*}$found
            }
        }
        puts $report [format "    %4d  %s" [llength $matched] $pattern]
        if {![llength $matched]} {
            dict lappend faults $label "pattern $pattern matches no register"
        }
        lappend cells {*}$matched
    }
    set cells [lsort -unique $cells]
    puts $report [format "    %4d  registers, %d from the RTL's widths" [llength $cells] $count]
    if {[llength $cells] != $count} {
        dict lappend faults $label "[llength $cells] registers match, the RTL's widths give $count"
    }
    if {![llength $cells]} {
        puts "$check: $label: no register matches [join $patterns {, }]"
        puts $report ""
        continue
    }

    # the worst path into each register's data pin, which leaves out the scan chain's paths to SI
    set data_pins [get_pins -of_objects $cells -filter "lib_pin_name == D"]
    set paths [find_timing_paths -from $cells -to $data_pins -path_delay max -sort_by_slack \
        -group_path_count [llength $data_pins] -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} {
        dict lappend faults $label "no path from its [llength $cells] registers back to them"
        puts "$check: $label: [llength $cells] registers, no path back to them"
        puts $report "    no path back to the group\n"
        continue
    }
    set reached {}
    foreach path $paths {
        dict set reached [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [rtl_name [get_property $path startpoint]]
    set end [rtl_name [get_property $path endpoint]]

    # logic depth: the cells between the two registers, buffers counted apart
    set depth 0
    set buffers 0
    foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            incr depth
            if {[regexp {^(BUF|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} {
                incr buffers
            }
        }
    }

    set buffer_word [expr {$buffers == 1 ? "buffer" : "buffers"}]
    set line [format "%d registers, worst path %s to %s, depth %d cells (%d %s), slack %.1f ps" \
        [llength $cells] $start $end $depth $buffers $buffer_word $slack]
    puts "$check: $label: $line"
    puts $report "    worst path from $start to $end"
    puts $report "    logic depth $depth cells, $buffers $buffer_word among them"
    puts $report [format "    slack %.1f ps, %d of %d registers reached from the group\n" \
        $slack [dict size $reached] [llength $cells]]
    lappend details $label [list $cells $data_pins]

    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        dict lappend faults $label "no constrained path back to its registers"
        continue
    }
    # tests/checks/bad_inputs.sh (case recurrences) delays the best-cost loop with hold buffers, which must fail here
    if {$slack < 0.0} {
        dict lappend faults $label [format "slack %.1f ps from %s to %s" $slack $start $end]
    }
    set allowed [expr {[dict exists $unreachable $label] ? [dict get $unreachable $label] : {}}]
    set unexpected {}
    foreach cell $cells {
        if {[dict exists $reached [get_full_name $cell]]} continue
        set name [regsub {\$_[A-Z0-9_]*$} [get_full_name $cell] {}]
        if {$name in $allowed} {
            puts $report "    no path from the group to $name, as designed"
        } else {
            puts $report "    no path from the group to $name"
            lappend unexpected $name
        }
    }
    if {[llength $unexpected]} {
        dict lappend faults $label "[llength $unexpected] of [llength $cells] registers have no path from the group:\
            [join [lrange $unexpected 0 4] {, }]"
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

set count [expr {[llength $groups] / 4}]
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

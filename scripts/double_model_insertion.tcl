lassign $argv source target clock

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

# the model's own insertion, the mean of its early and late clock tree arcs on the rising edge
set tree {}
set pin ""
set type ""
set table ""
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} continue
    if {[regexp {^\s*(\w+)\((?:scalar|\w+)\)\s*\{} $line -> table]} continue
    if {$pin eq $clock && $type in {min_clock_tree_path max_clock_tree_path} && $table eq "cell_rise"
            && [regexp {values\("([-0-9.eE]+)"\)} $line -> value]} {
        dict set tree $type $value
    }
}
if {[dict size $tree] != 2} {
    puts "FAIL double-model-insertion: $source has no early and late clock tree arcs on $clock"
    exit 1
}
set insertion [expr {([dict get $tree min_clock_tree_path] + [dict get $tree max_clock_tree_path]) / 2}]

# The port arcs related to the clock count its insertion a second time, as a model that added its clock tree arcs
# to arcs already measured from the clock pin would: setup arcs lose it, hold arcs and clock-to-output delays gain it.
set shifts {setup_rising,rise_constraint -1 setup_rising,fall_constraint -1 hold_rising,rise_constraint 1
    hold_rising,fall_constraint 1 rising_edge,cell_rise 1 rising_edge,cell_fall 1}
set related ""
set changed 0
set output {}
foreach line $lines {
    if {[regexp {^\s*timing\(\)} $line]} {
        set related ""
        set type ""
    }
    regexp {related_pin\s*:\s*"([^"]+)"} $line -> related
    regexp {timing_type\s*:\s*(\w+)} $line -> type
    regexp {^\s*(\w+)\((?:scalar|\w+)\)\s*\{} $line -> table
    if {$related eq $clock && [dict exists $shifts $type,$table] && [regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head values tail]} {
        set sign [dict get $shifts $type,$table]
        set values [lmap value [split $values ,] { format %.5f [expr {[string trim $value] + $sign * $insertion}] }]
        set line "$head[join $values ,]$tail"
        incr changed
    }
    lappend output $line
}
if {!$changed} {
    puts "FAIL double-model-insertion: no arc of $source is related to $clock"
    exit 1
}
set channel [open $target w]
puts -nonewline $channel [join $output \n]
close $channel
puts [format "double-model-insertion: %s: %d tables related to %s shifted by %.1f ps" $target $changed $clock $insertion]

set design $::env(CHECK_DESIGN)
set wrapper_file $::env(CHECK_WRAPPER)
set output $::env(CHECK_GATES)

# the wrapper's name, its one clock-gate cell and the cell pin that takes the wrapper's enable
set channel [open $wrapper_file]
set text [read $channel]
close $channel
if {![regexp {\mmodule\s+(\w+)} $text -> wrapper] ||
    ![regexp {\n\s*(\w+)\s+(\w+)\s*\(\s*\.} $text -> cell cell_instance] ||
    ![regexp {\.(\w+)\s*\(\s*enable\s*\)} $text -> cell_enable]} {
    puts "FAIL xcheck: no module with one clock-gate cell and its enable pin found in $wrapper_file"
    exit 1
}

# Every scope of the design as Icarus elaborated it, from the compiled file's scope lines. The root has no parent.
set scopes {}
set channel [open $design]
while {[gets $channel line] >= 0} {
    if {[regexp {^(S_0x[0-9a-f]+) \.scope (\w+), "((?:[^"\\]|\\.)*)" "((?:[^"\\]|\\.)*)" [^;]*?(?:, (S_0x[0-9a-f]+))?;$} \
            $line -> id kind name type parent]} {
        dict set scopes $id [list $kind $name $type $parent]
    }
}
close $channel
if {![dict size $scopes]} {
    puts "FAIL xcheck: no scope read from $design"
    exit 1
}

proc path_of {id} {
    global scopes
    set names {}
    while {$id ne ""} {
        lassign [dict get $scopes $id] kind name type parent
        if {$parent eq ""} {
            set name dut
        }
        set names [linsert $names 0 $name]
        set id $parent
    }
    return $names
}

# A netlist flattens the names into one escaped identifier, which ends at a space.
proc reference {names} {
    return [join [lmap name $names {
        expr {[regexp {^[A-Za-z_][A-Za-z0-9_$]*(\[[0-9]+\])?$} $name] ? $name : "\\$name "}
    }] .]
}

# Instances of the wrapper, or in a flattened netlist the wrapper's cell under the wrapper's instance name.
set gates {}
set faults {}
set flat 0
dict for {id scope} $scopes {
    lassign $scope kind name type parent
    if {$kind ne "module"} continue
    if {$type eq $wrapper} {
        lappend gates [join [path_of $id] .] [reference [concat [path_of $id] enable]]
    } elseif {$type eq $cell} {
        set parent_type [expr {$parent eq "" ? "" : [lindex [dict get $scopes $parent] 2]}]
        if {$parent_type eq $wrapper} continue
        set names [path_of $id]
        if {[string match "*.$cell_instance" [lindex $names end]] && [llength $names] == 2} {
            set wrapper_path [string range [lindex $names end] 0 end-[string length ".$cell_instance"]]
            lappend gates "dut.$wrapper_path" [reference [concat $names $cell_enable]]
            set flat 1
        } else {
            lappend faults "clock gate [join $names .] ($cell) is not behind the wrapper $wrapper"
        }
    }
}
if {![llength $gates]} {
    lappend faults "no instance of the clock-gate wrapper $wrapper in the design"
}
if {[llength $faults]} {
    foreach fault $faults {
        puts "FAIL xcheck: $fault"
    }
    exit 1
}

set channel [open $output w]
puts $channel "localparam bit FLAT_NETLIST = $flat;"
puts $channel "localparam int GATES = [expr {[llength $gates] / 2}];"
puts $channel "logic \[GATES-1:0\] gate_enable;"
puts $channel "string gate_name \[GATES\];"
set index 0
foreach {name signal} [lsort -stride 2 -index 0 $gates] {
    puts $channel "assign gate_enable\[$index\] = $signal;"
    puts $channel "initial gate_name\[$index\] = \"$name\";"
    puts "xcheck gate $index: $name"
    incr index
}
close $channel
puts "xcheck: $index clock gates, every instance of $wrapper in $design"

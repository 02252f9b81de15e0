# Splits the static drop of one rail by layer. The grid is solved once with every layer's resistance, then again
# with the layers of each group made nearly ideal, from the feed points down; the worst drop lost at each step is
# that group's share. Instance power comes from a power report (instance and total_w columns, in W).
#   IR_INPUT=6_final.odb IR_POWER=instances.tsv IR_SOURCES=sources.tcl IR_NET=VSS IR_MACRO_MW=1.2 IR_OUT=folder \
#   openroad -no_init -exit scripts/ir_layers.tcl
# IR_SOURCES holds a Tcl dict of each net's feed points, {layer x y} in um.
set net_name $::env(IR_NET)
set out $::env(IR_OUT)
set volts 0.7
file mkdir $out

read_db $::env(IR_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
    error "no net $net_name"
}

# M8, M9 and the pad layer have no resistance in the database; they take M7's sheet resistance
set nominal {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    dict set nominal [$layer getName] [$layer getResistance]
}
foreach name {M8 M9 Pad} {
    dict set nominal $name [dict get $nominal M7]
}
puts "sheet and cut resistances: $nominal"

foreach other [$block getNets] {
    switch [$other getSigType] {
        POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
        GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
}

# instance power, with each memory's specified power added
set macro_watts [expr {$::env(IR_MACRO_MW) * 1e-3}]
set instances {}
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set power_file [open $::env(IR_POWER)]
set header [split [gets $power_file] "\t"]
set name_column [lsearch $header instance]
set watts_column [lsearch $header total_w]
if {$name_column < 0 || $watts_column < 0} {
    error "power report has no instance or total_w column"
}
set total 0.0
set count 0
while {[gets $power_file line] >= 0} {
    set fields [split $line "\t"]
    set name [lindex $fields $name_column]
    if {![dict exists $instances $name]} {
        error "power report names $name, which the database lacks"
    }
    set inst [dict get $instances $name]
    set watts [lindex $fields $watts_column]
    if {[[$inst getMaster] isBlock]} {
        set watts [expr {$watts + $macro_watts}]
    }
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set total [expr {$total + $watts}]
    incr count
}
close $power_file
puts [format "power of %d instances: %.3f mW" $count [expr {$total * 1e3}]]

# Feed points become the net's only pins: each is a square as wide as the strap under it.
set sources_file [open $::env(IR_SOURCES)]
set sources [dict get [read $sources_file] $net_name]
close $sources_file
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        set wire [odb::dbSWire_create $net ROUTED]
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
    set port [odb::dbBTerm_create $net feed]
}
set pin [odb::dbBPin_create $port]
foreach source $sources {
    lassign $source layer_name x y
    set layer [$tech findLayer $layer_name]
    set px [expr {round($x * $units)}]
    set py [expr {round($y * $units)}]
    set half {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} continue
            set half [expr {min([$box getDX], [$box getDY]) / 2}]
        }
    }
    if {$half eq ""} {
        error "feed point $source lies on no $layer_name wire of $net_name"
    }
    odb::dbBox_create $pin $layer [expr {$px - $half}] [expr {$py - $half}] [expr {$px + $half}] [expr {$py + $half}]
}
$pin setPlacementStatus FIRM
puts "[llength $sources] feed points on $net_name"

# worst drop in a voltage file, and the drop at one instance terminal
proc read_drops {file_name net_name volts} {
    set channel [open $file_name]
    gets $channel
    set drops {}
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] inst terminal layer x y voltage
        set drop [expr {$net_name eq "VSS" ? $voltage : $volts - $voltage}]
        dict set drops "$inst $terminal" [list $drop $x $y]
    }
    close $channel
    return $drops
}

# groups made ideal in turn, from the feed points down
set steps {
    {feed-M8 {M9 V8 M8 Pad V9}}
    {M7 {V7 M7}}
    {M5-M6 {V6 M6 V5 M5}}
    {vias-M2 {V4 V3 V2 V1 M4 M3}}
    {rails {M2 M1 V0}}
}
set ideal 1e-5
set report [open $out/$net_name.layers.txt w]
set previous {}
set worst_key {}
foreach step [concat {{all {}}} $steps] {
    lassign $step label layers
    foreach layer $layers {
        dict set nominal $layer $ideal
    }
    dict for {name ohms} $nominal {
        [$tech findLayer $name] setResistance $ohms
    }
    set file_name $out/$net_name.$label.csv
    analyze_power_grid -net $net_name -voltage_file $file_name
    set drops [read_drops $file_name $net_name $volts]
    if {$worst_key eq ""} {
        set worst -1
        dict for {key value} $drops {
            if {[lindex $value 0] > $worst} {
                set worst [lindex $value 0]
                set worst_key $key
            }
        }
        lassign [dict get $drops $worst_key] drop x y
        puts $report [format "%s worst at %s (%.1f, %.1f) um: %.2f mV (%.2f%%)" \
            $net_name $worst_key $x $y [expr {$drop * 1e3}] [expr {$drop / $volts * 100}]]
    }
    set here [lindex [dict get $drops $worst_key] 0]
    set maximum 0.0
    dict for {key value} $drops {
        set maximum [expr {max($maximum, [lindex $value 0])}]
    }
    if {$label eq "all"} {
        puts $report [format "%-10s %10s %10s %12s" step "at worst" "die worst" "share there"]
    } else {
        puts $report [format "%-10s %8.2f mV %8.2f mV %9.2f mV" "-$label" [expr {$here * 1e3}] \
            [expr {$maximum * 1e3}] [expr {($previous - $here) * 1e3}]]
    }
    if {$label eq "all"} {
        puts $report [format "%-10s %8.2f mV %8.2f mV" all [expr {$here * 1e3}] [expr {$maximum * 1e3}]]
    }
    set previous $here
}
close $report
puts [read [open $out/$net_name.layers.txt]]

source flow/lib/stage.tcl

read_db $out/6_final.odb

# The netlist for LVS keeps every instance of the layout, fill and taps included, and each must have both supplies tied.
set loose {}
foreach inst [[block_db] getInsts] {
    set supplies {}
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} continue
        lappend supplies $type
    }
    if {"POWER" ni $supplies || "GROUND" ni $supplies} {
        lappend loose "[$inst getName] ([[$inst getMaster] getName])"
    }
}
if {[llength $loose]} {
    error "[llength $loose] instances lack a tied VDD or VSS, such as [lrange $loose 0 4]"
}

file mkdir $out/views
write_verilog -include_pwr_gnd $out/views/${design}_pg.v
puts "[llength [[block_db] getInsts]] instances with VDD and VSS tied"

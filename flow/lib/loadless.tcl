# A cell that drives nothing is a leftover of an earlier edit, so the stage stops on it, as synthesis does.
set loadless {}
foreach inst [[ord::get_db_block] getInsts] {
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {![llength $outputs]} continue
    set loads 0
    foreach iterm $outputs {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        incr loads [llength [$net getBTerms]]
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                incr loads
            }
        }
    }
    if {!$loads} {
        lappend loadless "[$inst getName] ([[$inst getMaster] getName])"
    }
}
if {[llength $loadless]} {
    error "[llength $loadless] cells drive nothing: [join $loadless {, }]"
}
puts "every cell drives a load"

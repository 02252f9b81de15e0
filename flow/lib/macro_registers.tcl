# The registers on a macro's pins, with the gates between (QN inverters, enable multiplexers), up to two gates away.
# Wide nets such as the clock and the resets are left out.
proc registers_at {macro} {
    set found {}
    set nets {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    for {set step 0} {$step < 3} {incr step} {
        set next {}
        foreach net $nets {
            if {[llength [$net getITerms]] > 32} continue
            foreach iterm [$net getITerms] {
                set cell [$iterm getInst]
                set master [$cell getMaster]
                if {[$master isBlock] || [dict exists $found [$cell getName]]} continue
                if {[string match "SDF*" [$master getName]]} {
                    dict set found [$cell getName] $cell
                } elseif {$step < 2} {
                    dict set found [$cell getName] $cell
                    foreach other [$cell getITerms] {
                        if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return [dict values $found]
}

# Each macro's inputs come from flops placed at it, so after global placement its registers and the gates before
# its pins move to its pin side, past the rows' halo, at their own height within the macro's. Detailed placement
# then legalises them there.
proc place_registers_at_macros {halo} {
    foreach macro [[block_db] getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        set east [expr {[$macro getOrient] in {MY R180}}]
        set cells [registers_at $macro]
        foreach cell $cells {
            if {[$cell getPlacementStatus] ni {PLACED}} continue
            set width [[$cell getMaster] getWidth]
            set x [expr {$east ? [$box xMax] + [dbu $halo] : [$box xMin] - [dbu $halo] - $width}]
            lassign [$cell getLocation] old_x y
            set y [expr {min(max($y, [$box yMin]), [$box yMax] - [[$cell getMaster] getHeight])}]
            $cell setLocation $x $y
        }
        puts "[$macro getName]: [llength $cells] cells moved to its [expr {$east ? "east" : "west"}] pin side"
    }
}

source flow/lib/stage.tcl

open_stage 2_1_floorplan

# memories by role
set found {}
foreach inst [[block_db] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set roles [lmap {role role_master pattern} $macro_roles {
        expr {$master eq $role_master && [string match $pattern [string map {\\ {}} [$inst getName]]] ? $role : [continue]}
    }]
    if {[llength $roles] != 1} {
        error "[$inst getName] ($master) takes [llength $roles] roles: $roles"
    }
    dict lappend found [lindex $roles 0] $inst
}
dict for {role insts} $found {
    set by_name [lsort -dictionary -index 0 [lmap inst $insts { list [$inst getName] $inst }]]
    dict set found $role [lmap pair $by_name { lindex $pair 1 }]
}
foreach {role count} {sample_bank 3 spectrum_up 1 spectrum_down 1 history 1 delay_128 1 delay_64 1 delay_32 1} {
    if {![dict exists $found $role] || [llength [dict get $found $role]] != $count} {
        error "expected $count macros as $role"
    }
}

set core [[block_db] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

proc width {inst} {
    return [microns [[$inst getMaster] getWidth]]
}

proc height {inst} {
    return [microns [[$inst getMaster] getHeight]]
}

# R0 keeps the pins on the west side, MY turns them east. place_macro puts the pins on the M4 tracks, which can
# push a macro out of the core by part of a track: it then moves inward by one track.
set tracks [[block_db] findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_pitch [microns [expr {[lindex [$tracks getGridY] 1] - [lindex [$tracks getGridY] 0]}]]

proc place_flush {inst x edge orient} {
    global core_top core_bottom track_pitch
    set y [expr {$edge eq "north" ? $core_top - [height $inst] : $core_bottom}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    set shift 0
    if {[microns [$box yMax]] > $core_top} {
        set shift [expr {-$track_pitch}]
    } elseif {[microns [$box yMin]] < $core_bottom} {
        set shift $track_pitch
    }
    if {$shift} {
        $inst setPlacementStatus PLACED
        set location [list [microns [$box xMin]] [expr {[microns [$box yMin]] + $shift}]]
        place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact -allow_overlap
    }
}

# north edge, west to east: register zone, delay 128 facing the stage 1 butterflies, which face delay 64;
# W256 and the stage 2 butterfly face delay 32; later stages; spectrum banks facing the peak search; row history
set delay_128 [dict get $found delay_128]
set delay_64 [dict get $found delay_64]
set delay_32 [dict get $found delay_32]
set x [expr {$core_left + $register_zone * ($core_right - $core_left)}]
place_flush $delay_128 $x north MY
set x [expr {$x + [width $delay_128] + 2 * $channel}]
place_flush $delay_64 $x north R0
set x [expr {$x + [width $delay_64] + $channel}]
place_flush $delay_32 $x north R0
set transform_end [expr {$x + [width $delay_32]}]

set history [dict get $found history]
set spectrum_down [dict get $found spectrum_down]
set spectrum_up [dict get $found spectrum_up]
set x [expr {$core_right - [width $history]}]
place_flush $history $x north R0
set x [expr {$x - $channel - [width $spectrum_down]}]
place_flush $spectrum_down $x north R0
set x [expr {$x - 2 * $channel - [width $spectrum_up]}]
place_flush $spectrum_up $x north MY
if {$x - $transform_end < $channel} {
    error [format "the later transform stages get %.2f um between delay 32 and the spectrum banks" [expr {$x - $transform_end}]]
}

# south edge, from the west corner: sample banks, each facing east toward the next and the engines
set x $core_left
foreach bank [dict get $found sample_bank] {
    place_flush $bank $x south MY
    set x [expr {$x + [width $bank] + $channel}]
}

check_macros

save_stage 2_2_macros

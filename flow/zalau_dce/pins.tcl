source flow/lib/stage.tcl

open_stage 2_2_macros

set die [[block_db] getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# ports by interface, every port in exactly one group
set ports [lsort -dictionary [lmap bterm [[block_db] getBTerms] { $bterm getName }]]
set grouped {}
foreach {group patterns} $pin_groups {
    set names [lmap name $ports {
        expr {[llength [lmap pattern $patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]] ? $name : [continue]}
    }]
    dict set grouped $group $names
}
set placed [concat {*}[dict values $grouped]]
foreach name $ports {
    set count [llength [lsearch -all -exact $placed $name]]
    if {$count != 1} {
        error "port $name is in $count pin groups"
    }
}

# samples and clock at the middle of the west edge, beside the framer
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$die_height / 3}] [expr {2 * $die_height / 3}]] \
    -pin_names [dict get $grouped west_middle] -group -order

# results on the east edge above the keep-out, beside the result buffer
set_io_pin_constraint -region [format "right:%.3f-%.3f" $result_pins_above $die_height] \
    -pin_names [dict get $grouped east_upper] -group -order

# AHB-Lite on the north edge over the register zone and the first delay macro
set_io_pin_constraint -region [format "top:0-%.3f" [expr {$die_width / 3}]] \
    -pin_names [dict get $grouped north_west] -group -order

# scan on the south edge, west part
set_io_pin_constraint -region [format "bottom:0-%.3f" [expr {$die_width / 3}]] \
    -pin_names [dict get $grouped south_west] -group -order

# no pin beside the keep-out
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1.0 \
    -exclude [format "bottom:%.3f-%.3f" [expr {$die_width - $keepout_size}] $die_width] \
    -exclude [format "right:0-%.3f" $keepout_size]

save_stage 2_3_pins

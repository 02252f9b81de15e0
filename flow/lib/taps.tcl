source flow/lib/stage.tcl

open_stage 2_3_pins

# rows end a halo short of each macro; taps in a checkerboard, end caps at every row end
set tap [kit_cell TAPCELL [lindex $flavours 0]]
tapcell -distance $tap_distance -tapcell_master $tap -endcap_master $tap \
    -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

save_stage 2_4_taps

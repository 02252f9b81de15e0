set design zalau_dce

# libraries
set flavours {L R SL}
set macro_masters {fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# modes
set mode_sdc(func) {
    constraints/func/clocks.sdc
    constraints/environment.sdc
    constraints/func/samples.sdc
    constraints/func/results.sdc
    constraints/func/ahb.sdc
    constraints/func/scan.sdc
    constraints/crossings.sdc
}
set mode_sdc(shift) {
    constraints/shift/clocks.sdc
    constraints/environment.sdc
    constraints/shift/ports.sdc
    constraints/crossings.sdc
}

# synthesis
set synth_clock_period 888.889

# floorplan
set utilisation 0.53
set aspect_ratio 1.5
set core_margin 1.08
set keepout_size 20.0
set keepout_layers {M1 M2 M3 M4 M5}
set channel 10.0

# The scan flops replace the plain ones before the outline is sized, so that the utilisation counts them.
set scan_swap {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# memories by role, found by master and flat instance name (bank 0 of the peak search holds the up chirp)
set macro_roles {
    sample_bank   fakeram7_256x32    {sample_banks.*}
    spectrum_up   fakeram7_256x32    {peak_search.banks\[0\].*}
    spectrum_down fakeram7_256x32    {peak_search.banks\[1\].*}
    history       fakeram7_128x64    *
    delay_128     fakeregfile_128x64 *
    delay_64      fakeregfile_64x64  *
    delay_32      fakeregfile_32x46  *
}

# north-west register zone, as a share of the core width
set register_zone 0.16

# pins by interface
set pin_groups {
    west_middle  {clk rst_n smp_*}
    east_upper   {res_*}
    north_west   {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata*}
    south_west   {scan_*}
}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set result_pins_above 22.0

# taps
set tap_distance 25
set macro_row_halo 2.0

# routing layers
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set power_only_layers {M8 M9}

# placement
set place_density 0.62

# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set hold_margin 5

# The tree is held to 47 ps at SS on the placement estimate, since the global route's estimate of the same tree
# reads up to a quarter more and the SDC's limit is 60 ps. Drivers that miss it are upsized along these lists or
# get repeaters.
set clock_slew_limit 47
set clock_repeater_distance 20.0
set clock_upsizes {
    {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}

# Routing keeps M1 for the cells' own pins, and clocks on M4 and above, where the tree's wire estimate lies.
set route_signal_layers M2-M7
set route_clock_layers M4-M7
set route_adjustment 0.25

# filling, in every threshold flavour, since a gap takes the filler of its neighbours' implant
set fill_cells {FILLER FILLERxp5}

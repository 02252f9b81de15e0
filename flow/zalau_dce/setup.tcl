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
# The outline is fixed at RTL freeze: 53% starting utilisation at 1.5:1 on the frozen netlist gave this die, in um.
# The floorplan still reports the outline that the utilisation would give, so that a later netlist's drift shows.
set die_outline {191.592 127.710}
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
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# A BUFx8 leaf of up to 20 flops within 35 um holds 40 ps at SS on the placement estimate, with 3 of 459 leaves
# upsized (trial cts-16). Leaves of 30 flops within 50 um left 141 clock pins over 60 ps (trial cts-1), and BUFx6f
# leaves spread the register arrivals to 105 ps (trial cts-6).
set clock_leaf_buffer BUFx8_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 35
set hold_margin 5

# The SDC's clock slew limit is 60 ps. The global route's estimate of the tree reads more than the placement's, by
# 1.4 times on a net of 18 leaf buffers (48.7 ps against 68.7 ps, run route-2), so the tree is held to 40 ps at SS
# on the placement estimate, and a slow net of at least 12 loads is split between its driver and a copy of it
# (56.9 ps worst at global route, run cts-40). Other drivers that miss the limit are upsized along these lists or
# get repeaters.
set clock_slew_limit 40
set clock_split_loads 12
set clock_repeater_distance 20.0
set clock_upsizes {
    {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}

# Routing keeps M1 for the cells' own pins, and clocks on M4 and above, where the tree's wire estimate lies.
set route_signal_layers M2-M7
set route_clock_layers M4-M7
set route_adjustment 0.25

# filling, in every threshold flavour, since a gap takes the filler of its neighbours' implant
set fill_cells {FILLER FILLERxp5}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# clock slew, held at every corner
set_max_transition -clock_path 60 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, which stands in for every corner, so their own delays get 10% each way.
foreach memory {fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
}

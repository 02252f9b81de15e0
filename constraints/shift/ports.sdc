source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# The tester drives and samples every port at half the 10 ns period.

# clk: samples, results, chains 0 to 6
set clk_inputs [get_ports {smp_valid smp_i[*] smp_q[*] smp_chirp_start smp_pixel_start smp_frame_start res_ready
                           scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en}]
set_input_delay {*}$compute -max 5000 $clk_inputs
set_input_delay {*}$compute -min 0 $clk_inputs
set clk_outputs [get_ports {res_valid res_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$compute -max 5000 $clk_outputs
set_output_delay {*}$compute -min 0 $clk_outputs

# hclk: AHB-Lite, chain 7
set hclk_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[7]}]
set_input_delay {*}$fabric -max 5000 $hclk_inputs
set_input_delay {*}$fabric -min 0 $hclk_inputs
set_input_delay {*}$fabric -max 5000 [get_ports scan_en] -add_delay
set_input_delay {*}$fabric -min 0 [get_ports scan_en] -add_delay
set hclk_outputs [get_ports {hreadyout hresp hrdata[*] scan_out[7]}]
set_output_delay {*}$fabric -max 5000 $hclk_outputs
set_output_delay {*}$fabric -min 0 $hclk_outputs

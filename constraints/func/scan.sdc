source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# chains 0 to 6 on clk, half the period
set_input_delay {*}$compute -max 444.444 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$compute -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$compute -max 444.444 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$compute -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# chain 7 on hclk
set_input_delay {*}$fabric -max 1250 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 1250 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# scan_en reaches flops of both clocks
set_input_delay {*}$compute -max 444.444 [get_ports scan_en]
set_input_delay {*}$compute -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 1250 [get_ports scan_en] -add_delay
set_input_delay {*}$fabric -min 0 [get_ports scan_en] -add_delay

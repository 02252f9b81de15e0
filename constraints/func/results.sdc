source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# result handshake
set_output_delay {*}$outside -max 400 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*]}]
set_input_delay {*}$outside -max 400 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# sample stream from the converter interface beside the block
set sample_ports [get_ports {smp_valid smp_i[*] smp_q[*] smp_chirp_start smp_pixel_start smp_frame_start}]
set_input_delay {*}$outside -max 355 $sample_ports
set_input_delay {*}$outside -min 0 $sample_ports

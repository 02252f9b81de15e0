source /opt/signoff/sdc.tcl
set outside [at_mean_arrival hclk]

# hresetn comes from the fabric's reset controller on hclk and is timed as an ordinary input
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$outside -max 1250 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs

set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$outside -max 1250 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

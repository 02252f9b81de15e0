# rst_n is asynchronous at the pin and feeds only the first stage of the reset synchroniser, so its path is
# bounded to one compute cycle rather than timed against a clock.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 888.889
# An asynchronous reset has no hold relation to clk; the synchroniser absorbs a late or early edge.
set_false_path -hold -from [get_ports rst_n]

# Each path from clk to hclk is a synchronised acknowledge or a snapshot held stable until its request has
# been seen, so the clocks' phases do not matter and the wire is bounded to one compute cycle.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 888.889
# Each path from hclk to clk is a synchronised request or the configuration shadow held under it, bounded alike.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 888.889
# The two clocks are asynchronous, so no hold relation exists from clk to hclk; the synchronisers take the risk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# No hold relation exists from hclk to clk either, for the same reason.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Ring bridge between ring_clk and clk
# Requests and acknowledges cross through two-flop synchronizers, and the payload is held
# until the other side has seen the handshake. One core period bounds every path between
# the clocks, and hold does not apply to them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring to core crossing of a partition. Every path between ring_clk and clk
# is either a handshake level (hold_request, core_ack, core_ready) into a
# two-flop synchronizer or the held word (hold_target, hold_address,
# hold_data), which the core reads only while the synchronized request
# qualifies it. The core reads the word two core edges after the first
# synchronizer stage catches the request at the earliest, so a path that
# settles within 943 ps (one core period) leaves a full core cycle to spare
# even if the word and the request left together. The station loads the word
# a ring cycle before it raises the request, which adds 4 ns more.

# held word and request into the core
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# acknowledge and ready into the station, the same bound
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# the same in the other direction
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

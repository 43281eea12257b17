# gimli_lpm, as the implementation flow reads it: functional clocks with
# scan_en left free, so that the scan paths it selects are repaired too
source constraints/clocks_func.sdc
source constraints/gimli_lpm_ports.sdc

# scan_en is held through whole shift and capture phases. It gets a clock
# here only so that it is constrained, and a zero delay keeps the resizer
# from building its tree for speed. Its latest arrival counts from the clock
# port, not from the registers' mean arrival, which the top's tree puts about
# 600 ps after the port to meet the partitions' insertion delay (run 30);
# its earliest stays at the mean arrival, like every other input's.
set_input_delay -clock clk -max 0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# With scan_en free, it reaches the ring_clk scan flops of ring control and
# of every partition from a clk input delay. The top has no ring crossing of
# its own, so it takes the partitions' bound: a held level needs no tighter
# one, and without it the timer pairs clk and ring_clk edges 2 ps apart.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

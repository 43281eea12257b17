# gimli_lpm, as the implementation flow reads it: functional clocks with
# scan_en left free, so that the scan paths it selects are repaired too
source constraints/clocks_func.sdc
source constraints/gimli_lpm_ports.sdc

# scan_en is held through whole shift and capture phases. It gets a clock
# here only so that it is constrained, and a zero delay keeps the resizer
# from building its tree for speed.
set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# With scan_en free, it reaches the ring_clk scan flops of ring control and
# of every partition from a clk input delay, the only clk to ring_clk path at
# the top; without a bound the timer pairs clk and ring_clk edges 2 ps apart.
# A held level needs no tighter bound than one ring_clk cycle. One core cycle
# failed by 500 ps (run 31): the input delay counts from the registers' mean
# arrival, which the top's tree puts about 600 ps after the clock port to meet
# the partitions' insertion delay, and the walkers' scan_en fans out to 4,000
# flops inside.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

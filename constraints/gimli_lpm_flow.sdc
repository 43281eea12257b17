# gimli_lpm, as the implementation flow reads it: functional clocks with
# scan_en left free, so that the scan paths it selects are repaired too
source constraints/clocks_func.sdc
source constraints/gimli_lpm_ports.sdc

# scan_en gets no input delay here, so the resizer repairs only its slew and
# load. It is held through whole shift and capture phases, and both sign-off
# modes hold it constant. Timed against the core clock it could not meet one
# cycle (run 32): its tree crosses the die to the four walkers, about 350 ps,
# and each walker spreads it to 4,000 scan flops (269 ps in its view), all
# after the registers' mean arrival of about 600 ps that the top's tree
# needs for the partitions' insertion delay.

# No path of the top's own crosses from clk to ring_clk now that scan_en has
# no clock here. Should one appear through a partition's view, one ring_clk
# cycle bounds it, since the timer would otherwise pair clk and ring_clk
# edges 2 ps apart (run 07).
set_max_delay 4000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Paths into the walkers. A partition's timing view has no on-chip
# variation on its own capture clock and data path, and its setup arcs are
# taken at one input slew, so the top sees such paths better than flat
# timing does. In run 52 flat timing missed setup by 4.1 ps from a dispatch
# lane into a walker's wake, where the top's sign-off had no path under
# +29.1 ps. The flow repairs setup into the walkers with that much more
# uncertainty than sign-off's. Run 53 also gave paths into dispatch 6 ps
# more hold uncertainty, which put three hold buffers (78 ps at SS) on
# pipe0_req_valid and left flat setup 27.1 ps short on the pipe inputs.
set_clock_uncertainty -setup [expr {28 + 34}] [get_pins u_walker*/clk]
# Paths into dispatch, for the same reason. On run 53's partitions the top
# built at this flow read +23.7 ps at SS from pipe0_req_valid into
# dispatch, where flat timing read -1.2 ps on the same path (24.9 ps
# apart); its two hold buffers (54 ps at SS) came from the top's hold
# margin, while flat hold on the pipe inputs had 19 to 22 ps to spare at
# FF. With 25 ps more setup uncertainty into dispatch, setup repair sees
# that path as flat timing does, and hold repair, which adds no buffer that
# breaks setup, stops where setup runs out.
set_clock_uncertainty -setup [expr {28 + 25}] [get_pins u_dispatch/clk]

# The pipe controls into dispatch (req_valid into a lane and its reorder
# slot, rsp_ready into the lane's ready) lie further apart still. On run 65
# the top's final stage read +19.8 ps at SS from pipe1_req_valid into
# dispatch, flat timing +2.2 ps on that path and -2.1 ps with the ECO'd
# dispatch, which is 21.9 ps beyond the 25 above; pipe3_rsp_ready read +3.0
# ps flat with the ECO. The flow times these ports 30 ps later.
set_input_delay {*}$core_clock -max [expr {425 + 30}] [get_ports {pipe*_req_valid pipe*_rsp_ready}]

# A clock uncertainty set on a pin replaces the clock's own at that pin,
# hold included, so the two setup figures above left every path captured at
# a partition's clk pin with no hold uncertainty at all in the flow, where
# sign-off and flat timing take the clock's 8 ps. In run 56's trial top,
# the flow's final stage read +23.6 ps at FF from pipe3_req_valid into
# dispatch with none, and flat timing -2.0 ps on the same path. The pins
# keep the clock's hold uncertainty.
set_clock_uncertainty -hold 8 [get_pins {u_walker*/clk u_dispatch/clk}]

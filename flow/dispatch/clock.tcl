# Dispatch clock tree

# The platform's clock wire estimate is 51 ohm/um. The tree runs on M4 and
# M5, and M5 has 19, so the estimate follows M5.
set clock_wire_layer M5

# a BUFx12 tree in LVT, like the flops
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx12_ASAP7_75t_L}

# The dispatch has no root clock gate.
set root_clock_gate {}

# The fakeram pins need about 50 ps of hold at every corner, and a block's
# hold reads 4 to 6 ps worse in flat timing than alone.
set hold_margin 10

# The tree's wires stay on M4 and M5, which the estimate above assumes.
set clock_min_layer M4

# Leaf clusters of at most 12 registers within 12 um. Clusters of up
# to 30 over 28 um left 68 walker clock pins at 103 ps of slew at TT
# against 60 (run 33), from the leaf wire's resistance on M2 and M3.
set cts_cluster_diameter 12
set cts_cluster_size 12

# ring_clk sinks further than 15 um from their driver get a buffer of their
# own (tree stage)
set sparse_clocks {ring_clk}
set sparse_reach 15

# Branch sinks and early port registers, as in the walker (flow/port_skew.tcl).
# In run 61 u_reorder1/next_nexthop[11] hung on clknet_3_4_0_clk_regs, a net
# that drives leaf buffers, and came 40.0 ps ahead of the mean arrival of
# clk's port registers at SS in sign-off, against the project's 30 ps of port
# skew (44.8 ps with the tree stage's placement estimates, read again on
# run 62's tree). The next most early, the gated next-hop arrays of the
# reorder buffers, stood 18 ps ahead. The ring_clk registers stay as the
# tree left them (at most 23.3 ps early on run 62's tree): on the same tree
# the step took ring_clk's mean 6 ps later and left five registers of one
# leaf 26 ps ahead of it.
set port_skew_clocks {clk}
set port_skew_buffer BUFx2_ASAP7_75t_L
set port_skew_goal 18.0
set port_skew_late 15.0
source $flow_dir/port_skew.tcl

proc balance_clock_pins { } {
  buffer_branch_sinks
  delay_early_port_registers
}

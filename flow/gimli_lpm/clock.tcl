# Top clock tree

# The platform's clock wire estimate is 51 ohm/um. The tree runs on M4 and
# M5, and M5 has 19, so the estimate follows M5.
set clock_wire_layer M5

# a BUFx12 tree in LVT, like the flops
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx12_ASAP7_75t_L}

# The top's stations have no root gate; each partition gates its own clock.
set root_clock_gate {}

# A block's hold reads 4 to 6 ps worse in flat timing than alone.
set hold_margin 10

# The tree's wires stay on M4 and up, which the estimate above assumes.
set clock_min_layer M4

# Leaf clusters at most 20 um across, as in the partitions
set cts_cluster_diameter 20

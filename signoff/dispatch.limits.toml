# dispatch partition
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# SRAM power. The SRAM models' own Liberty gives each 256x32 about 3 mW at a
# read every 943 ps cycle, more than the specification's 2 mW. The power
# check adds macro_mw to the Liberty figure, and can only add, so no
# macro_mw is set.

# Outline at RTL freeze: 54% utilization of the frozen netlist's routed
# cells, taps and SRAMs (about 5,970 um2) gives about 11,060 um2 of core,
# 11,350 um2 with the die's margin ring.
[[goal]]
figure = "die_area_um2"
max = 11380

# Power, the idle share and the static drop are judged at the corner of the
# targets (SS, 0.63 V, 100 C).
[power]
corner = "SS"

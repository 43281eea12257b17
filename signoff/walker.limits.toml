# walker partition: placed four times in gimli_lpm
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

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

# SRAM power. The SRAM models' own Liberty gives each SRAM about 3 mW at a
# read every 943 ps cycle (2.69 pJ on the clock pin, plus its data pins),
# which is the specification's 3 mW for a 256x64 and more than its 2 mW for
# a 128x64. The power check adds macro_mw to the Liberty figure, and can only
# add, so no macro_mw is set.

# Outline at RTL freeze: 52% utilization of the frozen netlist's routed
# cells, taps and SRAMs (about 7,600 um2) gives about 14,600 um2 of core,
# 14,900 um2 with the die's margin ring.
[[goal]]
figure = "die_area_um2"
max = 14950

# Power, the idle share and the static drop are judged at the corner of the
# targets (SS, 0.63 V, 100 C).
[power]
corner = "SS"

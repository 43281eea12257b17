include = ["signoff/gimli_lpm.limits.toml", "signoff/gimli_lpm.timing.toml", "signoff/gimli_lpm.power.toml"]
design = "design.json"

# stage: the database that the layout checks read (-D stage=place while working)
[vars]
stage = "final"
power_window = "workload"

# Power and static drop over a window that the bench's workload run prints:
# its steady state (power_window = "workload"), since the whole run is mostly
# table loading at a quarter of the load, or its idle stretch ("idle").
[power]
from_ns = "${power_window}_from_ns"
to_ns = "${power_window}_to_ns"

[files]
synth = "build/gimli_lpm/synth.v"
odb = "build/gimli_lpm/$stage.odb"
gds = "build/gimli_lpm/final.gds"

[[macro]]
name = "walker"
lef = "build/walker/walker.lef"
gds = "build/walker/final.gds"
lib = { slow = "build/walker/walker_slow.lib", typical = "build/walker/walker_typical.lib", fast = "build/walker/walker_fast.lib" }

[[macro]]
name = "dispatch"
lef = "build/dispatch/dispatch.lef"
gds = "build/dispatch/final.gds"
lib = { slow = "build/dispatch/dispatch_slow.lib", typical = "build/dispatch/dispatch_typical.lib", fast = "build/dispatch/dispatch_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

include = ["signoff/walker.limits.toml", "signoff/walker.timing.toml"]
design = "designs/walker.json"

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
synth = "build/walker/synth.v"
odb = "build/walker/$stage.odb"
gds = "build/walker/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# used by the rest of the engine around the walker in the top's bench
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

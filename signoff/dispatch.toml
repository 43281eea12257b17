include = ["signoff/dispatch.limits.toml", "signoff/dispatch.timing.toml"]
design = "designs/dispatch.json"

# stage: the database that the layout checks read (-D stage=place while working)
[vars]
stage = "final"

[files]
synth = "build/dispatch/synth.v"
odb = "build/dispatch/$stage.odb"
gds = "build/dispatch/final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

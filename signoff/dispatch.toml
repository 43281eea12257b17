include = ["signoff/dispatch.limits.toml", "signoff/dispatch.timing.toml"]
design = "designs/dispatch.json"

[files]
synth = "build/dispatch/synth.v"
odb = "build/dispatch/final.odb"
gds = "build/dispatch/final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

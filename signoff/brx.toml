include = ["signoff/brx.limits.toml", "signoff/brx.shared.toml"]
design = "designs/brx.json"

[vars]
build = "build"
partition = "brx_carrier"

[files]
synth = "build/brx/synth.v"
odb = "build/brx/final.odb"
gds = "build/brx/final.gds"

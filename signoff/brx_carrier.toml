include = ["signoff/brx_carrier.limits.toml", "signoff/brx_carrier.shared.toml"]
design = "designs/brx_carrier.json"

[files]
synth = "build/brx_carrier/synth.v"
odb = "build/brx_carrier/final.odb"
gds = "build/brx_carrier/final.gds"

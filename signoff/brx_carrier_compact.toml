# The compact partition of brx-2.0: the same netlist, pins and limits in a
# lower, wider outline (interface column 240 um, 245 rows)
include = ["signoff/brx_carrier.limits.toml", "signoff/brx_carrier.shared.toml"]
name = "brx_carrier-compact"
design = "designs/brx_carrier.json"

[files]
synth = "build/compact/brx_carrier/synth.v"
odb = "build/compact/brx_carrier/final.odb"
gds = "build/compact/brx_carrier/final.gds"

# The compact top of brx-2.0: layout revision 2's function in a 5:1 strip
# around the compact partition, built from RTL
include = ["signoff/brx.limits.toml", "signoff/brx.shared.toml"]
name = "brx-compact"
design = "designs/brx.json"

[vars]
build = "build/compact"
partition = "brx_carrier-compact"

[files]
synth = "build/compact/brx/synth.v"
odb = "build/compact/brx/final.odb"
gds = "build/compact/brx/final.gds"

# the compact outline's own area target
[[goal]]
figure = "die_area_um2"
max = 7600000

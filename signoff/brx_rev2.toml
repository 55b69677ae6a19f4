# Metal revision 2 of the top: brx-1.1's layout, patched in metal alone
include = ["signoff/brx.limits.toml", "signoff/brx.shared.toml"]
name = "brx-rev2"
design = "designs/brx_rev2.json"

[vars]
build = "build"
partition = "brx_carrier"

[files]
synth = "build/brx_rev2/synth.v"
odb = "build/brx_rev2/final.odb"
gds = "build/brx_rev2/final.gds"

# Only spare cells and tie cells are reconnected; no cell is added, removed,
# moved or resized, and the clock tree, ports and outline stand.
[frozen]
start = "build/brx/final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change on the released top's layout"

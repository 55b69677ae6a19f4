include = "signoff/brx.limits.toml"
design = "designs/brx.json"

[files]
synth = "build/brx/synth.v"
odb = "build/brx/final.odb"
gds = "build/brx/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/brx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "brx_carrier"
lef = "build/brx_carrier/views/brx_carrier.lef"
gds = "build/brx_carrier/final.gds"
lib = { slow = "build/brx_carrier/views/brx_carrier_slow.lib", fast = "build/brx_carrier/views/brx_carrier_fast.lib" }

include = "signoff/brx_carrier.limits.toml"
design = "designs/brx_carrier.json"

[files]
synth = "build/brx_carrier/synth.v"
odb = "build/brx_carrier/final.odb"
gds = "build/brx_carrier/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/brx_carrier.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx_carrier.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

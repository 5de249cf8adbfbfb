include = ["signoff/dragonera_ec.limits.toml", "signoff/dragonera_ec.common.toml"]
design = "design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# LAYOUT FILES
[files]
synth = "build/flow/synth/dragonera_ec.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

include = ["signoff/dragonera_ec_fast.limits.toml", "signoff/dragonera_ec.common.toml", "signoff/dragonera_ec.edge.toml"]
name = "dragonera_ec_fast_edge"
design = "designs/dragonera_ec_fast.json"

# The bound on the chip's feed: the fast grade's configuration with each strap fed at its north end only,
# and the straps under the keep-out at their south end (dragonera_ec.edge.toml, make feed-sources). Only
# its power and ir checks are run (--only power,ir), so it has no goals of its own.

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fast/capture.sdc"]

# LAYOUT FILES
# The same filled layout as dragonera_ec_fast
[files]
synth = "build/flow/synth/dragonera_ec.v"
def = "build/flow/7_fill.def"
gds = "build/flow/final_fill.gds"

# POWER
# The fast grade's window (dragonera_ec_fast)
[power]
from_ns = 10292.996
to_ns = 253153.3

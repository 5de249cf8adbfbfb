include = ["signoff/dragonera_ec.limits.toml", "signoff/dragonera_ec.common.toml"]
name = "dragonera_ec-irq"
design = "build/eco/design.json"

[vars]
release_def = "build/flow/final.def"

# MODES
# The patched constraints, with apb_irq among the APB outputs
[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/eco/src/constraints/capture.sdc"]

# LAYOUT FILES
# The synthesized netlist of the patched RTL is the reference of the equivalence proof.
[files]
synth = "build/eco/flow/synth/dragonera_ec.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# RELEASE 1.0 LAYOUT
[frozen]
start = "$release_def"
keep = ["placement", "clock_tree", "outline", "pins"]
except = ["clkbuf_leaf_irq", "u_apb.irq_*", "apb_irq"]
reason = "The interrupt change adds five pclk registers on a new leaf buffer of the pclk tree, because the leaves beside u_apb drive eight registers each, and the output pin apb_irq. No release cell is moved or removed."


# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"

include = ["signoff/dragonera_ec.limits.toml", "signoff/dragonera_ec.common.toml"]
name = "dragonera_ec-trial"
design = "build/eco_trial/design.json"

[vars]
source = "build/eco_trial/src"
release_def = "build/eco_trial/start/7_fill.def"
trial_def = "build/eco_trial/flow/7_fill.def"

# MODES
# The trial's copy of the constraints, which its patches leave as the release's, since it adds no port
[[mode]]
name = "func"
sdc = ["$source/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$source/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["$source/constraints/capture.sdc"]

# LAYOUT FILES
# The synthesized netlist of the patched RTL is the reference of the equivalence proof.
[files]
synth = "build/eco_trial/flow/synth/dragonera_ec.v"
def = "$trial_def"
gds = "build/eco_trial/flow/final_fill.gds"

# START
# The released outline's filled layout, from which the trial starts; the trial's own layout is filled
# again after its change is routed.
[frozen]
start = "$release_def"
keep = ["base_layers", "pins", "outline"]

# POWER
# The standard grade's window of the workload run
[power]
from_ns = 11306.071
to_ns = 278413.3

# TRIAL BENCH
[[extra_bench]]
top = "trial_tb"
files = ["eco/trial/trial_tb.sv"]
plusargs = ["+seed=1"]

# TRIAL CROSSING
[[crossing]]
scheme = "synchroniser"
from = ["u_spare_sym_09.u_flop0"]
reason = "TX_SEEN is a level that rises once between sym resets and falls only in a sym reset, which also holds both pclk stages in reset"

# STANDARD GRADE TARGETS
[[goal]]
figure = "power_mw"
max = 63.081

[[goal]]
figure = "bench_latency_samples"
min = 96
max = 96

[[goal]]
figure = "bench_block_cycles"
min = 1026
max = 1026

# METAL-ONLY TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "trial_cells_removed"
value = "cells_removed"

[[goal]]
figure = "trial_cells_resized"
value = "cells_resized"

[[goal]]
figure = "trial_nets_rerouted"
value = "nets_rerouted"

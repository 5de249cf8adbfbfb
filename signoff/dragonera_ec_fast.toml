include = ["signoff/dragonera_ec_fast.limits.toml", "signoff/dragonera_ec.common.toml", "signoff/dragonera_ec.feed.toml"]
name = "dragonera_ec_fast"
design = "designs/dragonera_ec_fast.json"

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
# The same filled layout (make fill): the routed database with its metal fill, and its GDS with
# the Activ and GatPoly fill as well. filled_def can name the fill-aware view for a power and timing run
# (make signoff-fill-rc).
[vars]
filled_def = "build/flow/7_fill.def"

[files]
synth = "build/flow/synth/dragonera_ec.v"
def = "$filled_def"
gds = "build/flow/final_fill.gds"

# POWER
# Each net is fed where the chip's TopMetal2 stripes cross its TopMetal1 straps (dragonera_ec.feed.toml,
# written from the final DEF by make feed-sources).
# The standard grade's window, from the first block start after initialisation to the end of the run,
# found in the workload run at 7.576 ns (make power-duty GRADE=fast).
[power]
from_ns = 10292.996
to_ns = 253153.3

# RELEASE 3.0 TARGETS
# The standard grade's 63.081 mW scaled by 132/120, so that a block takes the same energy at both grades.
[[goal]]
figure = "power_mw"
max = 69.389

[[goal]]
figure = "bench_latency_samples"
min = 96
max = 96

[[goal]]
figure = "bench_block_cycles"
min = 1026
max = 1026

[[goal]]
figure = "clock_power"
value = "clock_power_mw"

[[goal]]
figure = "sequential_power"
value = "sequential_power_mw"

[[goal]]
figure = "combinational_power"
value = "combinational_power_mw"

[[goal]]
figure = "sram_power"
value = "macro_power_mw"

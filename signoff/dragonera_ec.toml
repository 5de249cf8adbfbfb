include = ["signoff/dragonera_ec.limits.toml", "signoff/dragonera_ec.common.toml", "signoff/dragonera_ec.feed.toml"]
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
# The filled layout (make fill): the routed database with its metal fill, and its GDS with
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
# The steady-state window of the workload run: from the first block start after initialisation to the
# end of the run (make power-duty finds it).
[power]
from_ns = 11306.071
to_ns = 278413.3

# RELEASE 2.0 TARGETS
# Release 1.1's layout measured in the same window gave 84.108 mW (make power-baseline, run 14), so the
# goal is 75% of that figure.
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

include = ["signoff/dragonera_ec.limits.toml", "signoff/dragonera_ec.common.toml"]
name = "dragonera_ec_compact"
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
# The compact outline's layout (make final OUTLINE=compact)
[files]
synth = "build/compact/synth/dragonera_ec.v"
def = "build/compact/final.def"
gds = "build/compact/final.gds"

# POWER
# The steady-state window of the workload run: from the first block start after initialisation to the
# end of the run (make power-duty finds it).
[power]
from_ns = 11306.071
to_ns = 278413.3

# RELEASE 4.0 TARGETS
# The compact derivative: at most 80% of the released die (3,111,143 um2), and no more power than
# release 3.1 recorded at this grade in the same window (run 26).
[[goal]]
figure = "die_area_um2"
max = 2488914

[[goal]]
figure = "power_mw"
max = 54.461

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

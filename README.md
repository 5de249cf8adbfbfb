# dragonera-ec

dragonera_ec is the upstream echo canceller of one wire pair of an HDBaseT-class video extender transmitter.
It decimates the transmit PAM16 symbols (four per 120 MHz sym_clk cycle) to the 6 MS/s upstream grid, keeps a
partitioned frequency-domain adaptive filter (overlap-save, 128-point transforms on 64-sample blocks,
normalized LMS, two partitions of 64 taps), subtracts the replica from the 12-bit ADC samples and returns 14-bit
cancelled samples at a constant latency of 96 samples. It is one flat block in IHP SG13G2 with nine of the kit's
SRAMs, four clocks (sym_clk, rx_clk, pclk, scan_clk) and three modes (func, shift, capture).

![Routed layout](runs/routed.png)

**Status: signed off.** `make signoff` on the layout of the frozen RTL gave SIGNOFF PASS (run 09, 30 checks
passed, frozen, rebuilt, levels and faults not applicable) and every own check passed. DRC's density rules
were not run, and IR drop was taken with each rail fed at its TopMetal1 pins.

**RTL freeze** is declared at commit b30e20d. On the layout of run 08 the placed standard-cell area is
839,585 um2 and the macro area 757,219 um2, which at 53% utilization (over the core less the keep-out) give
a core of 2,063.5 x 1,470.4 um and a die of 2,083.7 x 1,493.1 um (1.40:1). An RTL change from here on needs
a reason from a report, a review or a failing test, written in its commit.

## Targets

| Target (slow corner 1.08 V, 125 C, with OCV) | Limit | Measured | Run |
|---|---|---|---|
| Clock | sym_clk 120 MHz, rx_clk 96 MHz, pclk 50 MHz, scan_clk 25 MHz | setup slack +0.685 ns in all modes | run 08 |
| Hold, slow and fast corner | 0 ns with 50 ps uncertainty | +0.047 ns | run 08 |
| Utilization at RTL freeze | 53% | 53.0% placed, 54.5% final | run 08, run 05 |
| Setup uncertainty | 250 ps sym_clk, 310 ps rx_clk, hold 50 ps | in the SDC of every mode, sign-off `sdc` passes | run 08 |
| Port budgets | tx 3.3 ns, adc 5.7 ns in, us 4.7 ns out, APB 9 ns | sign-off `sdc` and `slack` pass | run 08 |
| Insertion delay | at most 2.7 ns per clock and mode | 2.668 ns (sym_clk, the controller's own flops) | run 08 |
| Skew | at most 0.6 ns per domain and mode | 0.500 ns (sym_clk) | run 08 |
| Scan chains | 8, none crossing a domain, within 5% per domain | 6 sym of 988 or 989, 1 rx of 81, 1 pclk of 275 | run 08 |
| Static IR drop | at most 3% per rail | 0.06% with ideal supplies at the TopMetal1 pins | run 08 |
| Block period | 1,280 sym_clk cycles | 1,026 (BUSY_MAX, bench `workload`) | run 08 |
| Latency | constant, at most 128 samples | 96, spread 0 | run 08 |
| Update delay | block k's update used by block k+2 | bench `collide` passes | run 08 |
| Capture pulses | two functional-period pulses per trigger, none under half a period | 600 triggers per controller on the routed netlist, no error | run 08 |
| Size | about 31,000 placed cells | 48,680 synthesized cells, 1.6 times the estimate | runs 00 and 08 |

Runs 08 and 09 used the layout built from the RTL of commit b30e20d and the flow of commit 840041b. Runs are recorded in `runs/`. Timing is flat, because the block has one level.

## Open items

- The design is about 1.6 times the requirements' estimate of 31,000 cells (see `runs/00_sizing.rst`).
  Nothing was padded or cut.
- The sym_clk tree ends 32 ps inside the 2.7 ns insertion limit, at the clock controller's own flops.
- Mutant draws with seeds 2 and 3 catch 25 and 24 of 30 (the default draw, which sign-off uses, catches
  26 of 30 and 15 of 20).
- 116 pclk flops that other domains' synchronized resets clear are listed as crossings of scheme
  `other`, with a written reason that sign-off does not check.

## Using the repository

The project needs the installed `signoff` command (its sign-off), the IHP SG13G2 kit under `$PDK_ROOT`, the
OpenROAD flow scripts under `$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks, the flow through global placement, equivalence, the early sign-off and the floorplan and scan check |
| `make final` | RTL to GDS, each stage redone only when its inputs' content changes |
| `make signoff` | the whole sign-off and the project's own checks on the final layout |
| `make own-checks` | the own checks alone |

## Documents

- `doc/plan.rst`: the specification, with its numerics, transform, bin processor, schedule, clocking and
  floorplan chapters
- `doc/interface.rst`: ports and registers
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `doc/verification.rst`: the testbench runs and the own sign-off scripts
- `doc/test_control.rst`: the test-control note for the chip's DFT owner
- `doc/integration.rst`: the integration notes for the chip team
- `runs/`: the table of runs and a record of each run that decided something
- `tools/README.rst`: the tools and which one runs each step

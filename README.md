# dragonera-ec

dragonera_ec is the upstream echo canceller of one wire pair of an HDBaseT-class video extender transmitter.
It decimates the transmit PAM16 symbols (four per 120 MHz sym_clk cycle) to the 6 MS/s upstream grid, keeps a
partitioned frequency-domain adaptive filter (overlap-save, 128-point transforms on 64-sample blocks,
normalized LMS, two partitions of 64 taps), subtracts the replica from the 12-bit ADC samples and returns 14-bit
cancelled samples at a constant latency of 96 samples. It is one flat block in IHP SG13G2 with nine of the kit's
SRAMs, four clocks (sym_clk, rx_clk, pclk, scan_clk) and three modes (func, shift, capture).

![Routed layout](runs/routed.png)

**Status: not signed off.** The last whole sign-off run (run 07) passed 28 checks, electrical, slack in
all three modes, DRC and LVS among them. Its `rtl` check stayed open on 1,047 registers, which turned out to
be a bit-order mismatch of unpacked one-bit arrays between sign-off's reader and synthesis. Commit b30e20d
declares those arrays packed, and a whole run on the layout rebuilt from it has not been made yet.

## Targets

| Target (slow corner 1.08 V, 125 C, with OCV) | Limit | Measured | Run |
|---|---|---|---|
| Clock | sym_clk 120 MHz, rx_clk 96 MHz, pclk 50 MHz, scan_clk 25 MHz | setup slack +0.431 ns in all modes | run 07 |
| Hold, slow and fast corner | 0 ns with 50 ps uncertainty | +0.071 ns | run 07 |
| Utilization at RTL freeze | 53% | 53.0% placed, 54.5% final | run 05 |
| Setup uncertainty | 250 ps sym_clk, 310 ps rx_clk, hold 50 ps | in the SDC of every mode, sign-off `sdc` passes | run 07 |
| Port budgets | tx 3.3 ns, adc 5.7 ns in, us 4.7 ns out, APB 9 ns | sign-off `sdc` and `slack` pass | run 07 |
| Insertion delay | at most 2.7 ns per clock and mode | 2.478 ns (sym_clk, func and capture) | run 07 |
| Skew | at most 0.6 ns per domain and mode | 0.466 ns (sym_clk) | run 07 |
| Scan chains | 8, none crossing a domain, within 5% per domain | 6 sym of 988 or 989, 1 rx of 81, 1 pclk of 275 | run 07 |
| Static IR drop | at most 3% per rail | 0.06% with ideal supplies at the TopMetal1 pins | run 07 |
| Block period | 1,280 sym_clk cycles | 1,026 (BUSY_MAX, bench `workload`) | run 07 |
| Latency | constant, at most 128 samples | 96, spread 0 | run 07 |
| Update delay | block k's update used by block k+2 | bench `collide` passes | run 07 |
| Capture pulses | two functional-period pulses per trigger, none under half a period | 600 triggers per controller on the routed netlist, no error | run 07 |
| Size | about 31,000 placed cells | 48,500 synthesized cells, 1.6 times the estimate | runs 00 and 07 |

Run 07's layout was built from the RTL of commit 17cf3c6 and the flow of commit 840041b. Runs are recorded in `runs/`. Timing is flat, because the block has one level.

## Open items

- Sign-off `rtl`: open in run 07 (see above). The fix in b30e20d passed the check on the transform and bin
  units synthesized alone. The item stays in `signoff/pending` until a whole run on the rebuilt layout.
- RTL freeze is not declared yet. It follows once `rtl` passes on the whole block.
- The design is about 1.6 times the requirements' estimate of 31,000 cells (see `runs/00_sizing.rst`).
  Nothing was padded or cut.
- Mutant draws with seeds 2 and 3 catch 25 and 24 of 30 (the default draw, which sign-off uses, catches
  26 of 30 and 15 of 20).
- 116 pclk flops that other domains' synchronized resets clear are listed as crossings of scheme
  `other`, with a written reason that sign-off does not check.
- The sym_clk tree has 0.22 ns of margin to the 2.7 ns insertion limit.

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
- `runs/`: the table of runs and a record of each run that decided something
- `tools/README.rst`: the tools and which one runs each step

# dragonera-ec

dragonera_ec is the upstream echo canceller of one wire pair of an HDBaseT-class video extender transmitter.
It decimates the transmit PAM16 symbols (four per 120 MHz sym_clk cycle) to the 6 MS/s upstream grid, keeps a
partitioned frequency-domain adaptive filter (overlap-save, 128-point transforms on 64-sample blocks,
normalized LMS, two partitions of 64 taps), subtracts the replica from the 12-bit ADC samples and returns 14-bit
cancelled samples at a constant latency of 96 samples. It is one flat block in IHP SG13G2 with nine of the kit's
SRAMs, four clocks (sym_clk, rx_clk, pclk, scan_clk) and three modes (func, shift, capture).

![Routed layout](runs/routed.png)

**Status: not signed off.** The last whole sign-off run gave SIGNOFF FAIL on `electrical`, which the ECO
stage has since repaired (see the table), with `rtl` and `record` open. The figures below come from the
runs named in each row, built from the commit given there.

## Targets

| Target (slow corner 1.08 V, 125 C, with OCV) | Limit | Measured | Run |
|---|---|---|---|
| Clock | sym_clk 120 MHz, rx_clk 96 MHz, pclk 50 MHz, scan_clk 25 MHz | setup slack +0.053 ns (all modes), +0.431 ns after the ECO round | runs/06 |
| Hold, slow and fast corner | 0 ns with 50 ps uncertainty | +0.057 ns, +0.071 ns after the ECO round | runs/06 |
| Utilization at RTL freeze | 53% | 53.0% placed, 54.5% final | runs/05 |
| Setup uncertainty | 250 ps sym_clk, 310 ps rx_clk, hold 50 ps | in the SDC of every mode, sign-off `sdc` passes | runs/06 |
| Port budgets | tx 3.3 ns, adc 5.7 ns in, us 4.7 ns out, APB 9 ns | sign-off `sdc` and `slack` pass | runs/06 |
| Insertion delay | at most 2.7 ns per clock and mode | 2.48 ns (sym_clk, func and capture) | runs/06 |
| Skew | at most 0.6 ns per domain and mode | 0.466 ns (sym_clk) | runs/06 |
| Scan chains | 8, none crossing a domain, within 5% per domain | 6 sym of 991 or 992, 1 rx of 81, 1 pclk of 275 | runs/05 |
| Static IR drop | at most 3% per rail | 0.06% with ideal supplies at the TopMetal1 pins | runs/06 |
| Block period | 1,280 sym_clk cycles | 1,026 (BUSY_MAX, bench `workload`) | runs/06 |
| Latency | constant, at most 128 samples | 96, spread 0 | runs/06 |
| Update delay | block k's update used by block k+2 | bench `collide` passes | runs/06 |
| Capture pulses | two functional-period pulses per trigger, none under half a period | 600 triggers per controller on the routed netlist, no error | runs/06 |
| Size | about 31,000 placed cells | 48,509 synthesized cells, 1.6 times the estimate | runs/05, runs/00 |

The layout figures come from the RTL of commit 17cf3c6, which is unchanged since, and the flow of commit 840041b. Timing is flat, because the block has one level.

## Open items

- Sign-off `rtl` finds 1,047 of 6,360 registers in u_bin, u_tf and u_dec whose next state differs from the
  RTL. The equivalence run of the flow proves the placed netlist equal to the RTL, with the reference's x
  taken as a don't-care. The item stands in `signoff/pending`.
- `record`: `runs/signoff.csv` is written only by a whole run with no unlisted failure.
- The whole run judged the layout before the ECO round. Electrical, slack, clocks, routing, antenna,
  placement, DRC and LVS were repeated on the ECO layout, the other checks were not.
- The design is about 1.6 times the requirements' estimate of 31,000 cells (see `runs/00_sizing.rst`).
- Mutant draws with seeds 2 and 3 catch 25 and 24 of 30 (the default draw, which sign-off uses, catches 26).
- RTL freeze is not declared yet.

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

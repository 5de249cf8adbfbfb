# dragonera-ec

dragonera_ec is the upstream echo canceller of one wire pair of an HDBaseT-class video extender transmitter.
It decimates the transmit PAM16 symbols (four per 120 MHz sym_clk cycle) to the 6 MS/s upstream grid, keeps a
partitioned frequency-domain adaptive filter (overlap-save, 128-point transforms on 64-sample blocks,
normalized LMS, two partitions of 64 taps), subtracts the replica from the 12-bit ADC samples and returns 14-bit
cancelled samples at a constant latency of 96 samples. It is one flat block in IHP SG13G2 with nine of the kit's
SRAMs, four clocks (sym_clk, rx_clk, pclk, scan_clk) and three modes (func, shift, capture).

![Final layout: SRAMs named, units shaded, routing not drawn](runs/layout.png)

**Status: signed off, release 1.0.** The release run (run 11) built the layout from a clean checkout of
commit 4b801bf with an empty build folder and gave SIGNOFF PASS with the release bars (30 checks passed,
record included; frozen, rebuilt, levels and faults had nothing to judge), every own check passed, and
`make handoff` passed its LEF and Liberty checks. DRC's density rules were not run, the kit's extra DRC
rules are left out of a release of this size (they passed in run 10, before the last pin change), and IR
drop was taken with each rail fed at its TopMetal1 pins.

**RTL freeze** was declared at commit b30e20d with a core of 2,063.5 x 1,470.4 um and a die of
2,083.7 x 1,493.1 um (1.40:1), which the flow now keeps fixed. The one RTL change since, the pclk reset
synchronizers of commit 2e80fd0, answers a finding of the implementation review (design review,
Implementation review).

## Release 1.0

Release 1.0 is commit 4b801bf, signed off by run 11 (`runs/11_release.rst`):

    make signoff SIGNOFF_ARGS=--release
    make handoff

`make handoff` builds the hand-off views of the final layout into `build/flow/handoff/`, and fails unless
the LEF and Liberty checks pass:

| View | File |
|---|---|
| Layout | `dragonera_ec.gds` |
| Abstract, keep-out free on every layer, supplies on TopMetal1, nothing on TopMetal2 | `dragonera_ec.lef` |
| Netlist of the final layout | `dragonera_ec.v` |
| Parasitics, from the kit's nominal extraction rules | `dragonera_ec.spef` |
| Timing models, func, shift and capture at the slow and fast corners | `dragonera_ec_MODE_CORNER.lib` |
| Constraints per mode, self-contained | `dragonera_ec_MODE.sdc` |
| Scan chains in shift order, with length and domain | `dragonera_ec_scan_chains.csv` |
| Registers to mask in the capture compare | `dragonera_ec_capture_masks.csv` |

The integration notes (`doc/integration.rst`) and the test-control note (`doc/test_control.rst`) go with
them. Commits after 4b801bf change only documents, run records and the picture, which describe the release
layout. What stays open is listed under Open items below.

## Targets

| Target (slow corner 1.08 V, 125 C, with OCV) | Limit | Measured | Run |
|---|---|---|---|
| Clock | sym_clk 120 MHz, rx_clk 96 MHz, pclk 50 MHz, scan_clk 25 MHz | setup slack +0.834 ns in all modes | run 11 |
| Hold, slow and fast corner | 0 ns with 50 ps uncertainty | +0.044 ns | run 11 |
| Utilization at RTL freeze | 53% | 53.1% placed, 54.6% final | run 11 |
| Outline | die at most 3,112,000 um2 | 2,083.7 x 1,493.1 um, 3,111,100 um2 | run 11 |
| Setup uncertainty | 250 ps sym_clk, 310 ps rx_clk, hold 50 ps | in the SDC of every mode, sign-off `sdc` passes | run 11 |
| Port budgets | tx 3.3 ns, adc 5.7 ns in, us 4.7 ns out, APB 9 ns | sign-off `sdc` and `slack` pass | run 11 |
| Insertion delay | at most 2.7 ns per clock and mode | 2.137 ns (sym tree, scan_clk in shift) | run 11 |
| Skew | at most 0.6 ns per domain and mode | 0.535 ns (sym tree) | run 11 |
| Scan chains | 8, none crossing a domain, within 5% per domain | 6 sym of 988 or 989, 1 rx of 81, 1 pclk of 276 | run 11 |
| scan_en against the test sequence | 5.0 ns in shift, 25.0 ns in capture | 2.440 ns | run 11 |
| Static IR drop | at most 3% per rail | 0.055% VDD, 0.058% VSS, ideal supplies at the TopMetal1 pins | run 11 |
| Block period | 1,280 sym_clk cycles | 1,026 (BUSY_MAX, bench `workload`) | run 11 |
| Latency | constant, at most 128 samples | 96, spread 0 | run 11 |
| Update delay | block k's update used by block k+2 | bench `collide` passes | run 11 |
| Capture pulses | two functional-period pulses per trigger, none under half a period | 600 triggers per controller on the routed netlist, no error | run 11 |
| Size | about 31,000 placed cells | 48,547 synthesized cells, 1.6 times the estimate | runs 00 and 11 |
| Power | none given | 82.9 mW at the workload's activity, typical corner | run 11 |

Run 11 built the layout from commit 4b801bf. Runs are recorded in `runs/`. Timing is flat, because the block
has one level.

## Open items

- The design is about 1.6 times the requirements' estimate of 31,000 cells (see `runs/00_sizing.rst`).
  Nothing was padded or cut.
- Mutants 9, 20, 26, 91 and 97 survive sign-off's draw (27 of 30 and 18 of 20 caught). No test at the
  ports can tell them from the design; `doc/verification.rst` gives the reason for each.
- The static crossings of capture mode (APB and reset inputs) rest on the tester holding those inputs, as
  the test-control note says. Sign-off lists them and does not verify them.
- DRC's density rules were not run, and the block draws no metal fill. IR drop uses ideal supplies at the
  TopMetal1 pins.
- The sym tree's skew is 0.535 ns, 65 ps inside the 0.6 ns limit (run 11); the tree builder's own bound is
  0.45 ns before routing.
- Two hand-off checks pass close to their tolerance on the release layout: a clock-to-output arc of the
  slow models is 18.5 ps optimistic against 20 ps, and a written SDC reads back within 8.1 ps of the
  committed one against 10 ps (run 11).
- The capture mask list is conservative: every register behind an unknown source is masked on the second
  capture pulse (609 of its 1,040 rows).

## Using the repository

The project needs the installed `signoff` command (its sign-off), the IHP SG13G2 kit under `$PDK_ROOT`, the
OpenROAD flow scripts under `$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions. `make image` also needs ImageMagick.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks, the flow through global placement, equivalence, the early sign-off and the floorplan and scan check |
| `make final` | RTL to GDS, each stage redone only when its inputs' content changes |
| `make signoff` | the whole sign-off and the project's own checks on the final layout |
| `make own-checks` | the own checks alone (`make own-checks-bad` shows each failing on its bad input) |
| `make handoff` | the hand-off views and their LEF and Liberty checks (`make handoff-bad` shows both failing) |
| `make image` | the layout picture, `build/flow/layout.png` |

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

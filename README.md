# dragonera-ec

dragonera_ec is the upstream echo canceller of one wire pair of an HDBaseT-class video extender transmitter.
It decimates the transmit PAM16 symbols (four per 120 MHz sym_clk cycle) to the 6 MS/s upstream grid, keeps a
partitioned frequency-domain adaptive filter (overlap-save, 128-point transforms on 64-sample blocks,
normalized LMS, two partitions of 64 taps), subtracts the replica from the 12-bit ADC samples and returns 14-bit
cancelled samples at a constant latency of 96 samples. It is one flat block in IHP SG13G2 with nine of the kit's
SRAMs, four clocks (sym_clk, rx_clk, pclk, scan_clk) and three modes (func, shift, capture).

![Final layout of release 1.1: SRAMs named, units shaded, routing not drawn](runs/layout.png)

**Status: signed off, release 1.1.** Release 1.1 adds the interrupt output `apb_irq` and the register
IRQ_EN by a functional ECO on the routed layout of release 1.0 (`eco/`, `flow/eco_irq.tcl`). The release run
(run 13) built release 1.0's layout and then the ECO from a clean checkout of commit 9c2d46d with an empty
build folder, and gave SIGNOFF PASS with the release bars on the ECO layout (31 checks, lock, frozen, the
ECO's goals and record among them, configuration `signoff/dragonera_ec_irq.toml`). Every own check passed,
and `make handoff` passed its LEF and Liberty checks. DRC's density rules were not run. The kit's extra DRC
rules, which a release of this size leaves out, ran on the same GDS in run 12 and found nothing. IR drop was
taken with each rail fed at its TopMetal1 pins.

**RTL freeze** was declared at commit b30e20d with a core of 2,063.5 x 1,470.4 um and a die of
2,083.7 x 1,493.1 um (1.40:1), which the flow keeps fixed. The one RTL change after it, the pclk reset
synchronizers of commit 2e80fd0, answers a finding of the implementation review (design review,
Implementation review). The RTL of release 1.0 is frozen, and release 1.1 changes it only by the patch
`eco/rtl.patch`, which make applies to a copy under `build/eco/src`.

## Releases

| Release | Commit | Release run | Content |
|---|---|---|---|
| 1.0 | 4b801bf | run 11 (`runs/11_release.rst`) | the block as specified, signed off with `signoff/dragonera_ec.toml` |
| 1.1 | 9c2d46d | run 13 (`runs/13_release_1_1.rst`); run 12 (`runs/12_eco_signoff.rst`) with the extra DRC rules | `apb_irq`, IRQ_EN at 0x03C and ID version 0x02, by a functional ECO on the release 1.0 layout, signed off with `signoff/dragonera_ec_irq.toml` |

Release 1.1 is rebuilt and signed off from its commit with

    make signoff SIGNOFF_ARGS=--release
    make handoff

`make signoff` builds release 1.0's database first (`build/flow`), then the patched copy, its synthesis and
the ECO stage (`build/eco`), and signs off the ECO layout. Release 1.0 is rebuilt exactly from its own
commit with the same two commands:

    git checkout 4b801bf
    make signoff SIGNOFF_ARGS=--release
    make handoff

In a checkout of release 1.1, `make signoff-1.0` signs off release 1.0's layout with its own configuration,
and `make handoff HANDOFF_RELEASE=1.0` builds its views.

The ECO added 36 cells beside u_apb (five scan flip-flops, one pclk leaf buffer, the port buffer and 29
gates) and the pin `apb_irq` on the north edge beside the other APB pins, and moved, removed or resized no
cell of release 1.0. The sym_clk and rx_clk trees, the outline, the other pins and the power grid are those
of release 1.0. Sign-off's frozen check confirms the placement, the clock trees, the outline and the pins
against the release 1.0 database.

`make handoff` builds the hand-off views of the release 1.1 layout into `build/eco/flow/handoff/`, and fails
unless the LEF and Liberty checks pass:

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
them. Commits after 9c2d46d change only documents, run records and the picture. What stays open is listed
under Open items below.

## Targets

Measured on the release 1.1 layout in run 13, the release run, except where a row names another run. Run 12,
the whole sign-off of the same layout with `--record`, gave the same figures.

| Target (slow corner 1.08 V, 125 C, with OCV) | Limit | Measured | Run |
|---|---|---|---|
| Clock | sym_clk 120 MHz, rx_clk 96 MHz, pclk 50 MHz, scan_clk 25 MHz | setup slack +0.833 ns in func and capture, +2.199 ns in shift | run 13 |
| Hold, slow and fast corner | 0 ns with 50 ps uncertainty | +0.044 ns (fast corner) | run 13 |
| Utilization at RTL freeze | 53% | 53.1% placed (release 1.0's placement), 54.6% final | run 13 |
| Outline | die at most 3,112,000 um2 | 2,083.7 x 1,493.1 um, 3,111,100 um2 | run 13 |
| Setup uncertainty | 250 ps sym_clk, 310 ps rx_clk, hold 50 ps | in the SDC of every mode, sign-off `sdc` passes | run 13 |
| Port budgets | tx 3.3 ns, adc 5.7 ns in, us 4.7 ns out, APB 9 ns (`apb_irq` too) | sign-off `sdc` and `slack` pass | run 13 |
| Insertion delay | at most 2.7 ns per clock and mode | 2.137 ns (sym tree, scan_clk in shift) | run 13 |
| Skew | at most 0.6 ns per domain and mode | 0.535 ns (sym tree), pclk tree 0.036 ns (0.012 ns in release 1.0) | run 13 |
| Scan chains | 8, none crossing a domain, within 5% per domain | 6 sym of 988 or 989, 1 rx of 81, 1 pclk of 281 | run 13 |
| scan_en against the test sequence | 5.0 ns in shift, 25.0 ns in capture | 2.440 ns | run 13 |
| Static IR drop | at most 3% per rail | 0.055% VDD, 0.058% VSS, ideal supplies at the TopMetal1 pins | run 13 |
| Block period | 1,280 sym_clk cycles | 1,026 (BUSY_MAX, bench `workload`) | run 13 |
| Latency | constant, at most 128 samples | 96, spread 0 | run 13 |
| Update delay | block k's update used by block k+2 | bench `collide` passes | run 13 |
| Capture pulses | two functional-period pulses per trigger, none under half a period | 600 triggers per controller on the routed netlist, no error | run 13 |
| Size | about 31,000 placed cells | 48,423 synthesized cells of the patched RTL, 1.6 times the estimate | runs 00 and 13 |
| Power | none given | 82.9 mW at the workload's activity, typical corner | run 13 |
| ECO: cells added | at most 100 | 36 | run 13 |
| ECO: release 1.0 cells moved | 0 | 0 (none removed or resized either) | run 13 |
| ECO: sym_clk and rx_clk trees | no tree cell or sink changed | sign-off `frozen` passes, sinks and arrivals equal before and after (`make irq-clocks`) | run 13 |
| ECO: equivalence | with the resynthesized patched RTL | sign-off `equiv` and `rtl` pass | run 13 |
| Extra DRC rules of the kit | no marker | 0 markers on the release 1.1 GDS | run 12 (`--only drc`) |

Run 13 built the layout from commit 9c2d46d, run 11 from commit 4b801bf. Runs are recorded in `runs/`.
Timing is flat, because the block has one level.

## Open items

- The design is about 1.6 times the requirements' estimate of 31,000 cells (see `runs/00_sizing.rst`).
  Nothing was padded or cut.
- Mutants 9, 20, 26, 91 and 97 survive sign-off's draw on the patched RTL (27 of 30 and 18 of 20 caught, as
  in release 1.0). No test at the ports can tell them from the design; `doc/verification.rst` gives the
  reason for each. No mutant of the draws falls in the interrupt logic, so nine hand-made faults there stand
  in for them, and the bench catches each.
- The static crossings of capture mode (APB and reset inputs) rest on the tester holding those inputs, as
  the test-control note says. Sign-off lists them and does not verify them.
- DRC's density rules were not run, and the block draws no metal fill. IR drop uses ideal supplies at the
  TopMetal1 pins.
- The sym tree's skew is 0.535 ns, 65 ps inside the 0.6 ns limit (runs 11 and 13); the tree builder's own
  bound is 0.45 ns before routing.
- A written SDC reads back within 8.1 ps of the committed one against the hand-off check's 10 ps (runs 11 and
  13). The slow models' clock-to-output arc that run 11 read as 18.5 ps optimistic was read at the wrong
  load by the Liberty check. Read at the outside load plus the pin's own capacitance, as the chip's timer
  reads it, the arc is within 0.5 ps of flat timing (integration notes, Hand-off views).
- The capture mask list is conservative: every register behind an unknown source is masked on the second
  capture pulse (609 of its 1,040 rows).
- Sign-off counts 99 nets rerouted by the ECO. The ECO stage removed the wires of 77, those whose pins
  changed, and the detailed router moved the wires of 22 neighbouring nets while it routed them.
- The unit bench of u_apb (`tests/unit/apb`) tests release 1.0's `ec_apb.sv` only. It is not applied to the
  patched copy, where it would still expect PSLVERR at 0x03C. The top-level bench covers the new register.

## Using the repository

The project needs the installed `signoff` command (its sign-off), the IHP SG13G2 kit under `$PDK_ROOT`, the
OpenROAD flow scripts under `$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions. `make image` also needs ImageMagick.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks, the flow through global placement, equivalence, the early sign-off and the floorplan and scan check |
| `make final` | RTL to GDS, each stage redone only when its inputs' content changes |
| `make signoff` | release 1.0's layout, then the release 1.1 ECO, the whole sign-off of the ECO layout and the project's own checks on it |
| `make irq-layout` | release 1.0's layout and the ECO stage on it, with views and GDS, in `build/eco/flow` |
| `make irq-own-checks` | the own checks on the ECO layout, with the pclk tree before and after (`make irq-bad` and `make own-checks-bad` show the checks failing on their bad inputs) |
| `make signoff-1.0` | the whole sign-off and the own checks of release 1.0's layout |
| `make handoff` | the hand-off views of release 1.1 and their LEF and Liberty checks (`make handoff-bad` shows both failing; `HANDOFF_RELEASE=1.0` for release 1.0) |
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

# dragonera-ec

dragonera_ec is the upstream echo canceller of one wire pair of an HDBaseT-class video extender transmitter.
It decimates the transmit PAM16 symbols (four per sym_clk cycle) to the upstream grid, keeps a
partitioned frequency-domain adaptive filter (overlap-save, 128-point transforms on 64-sample blocks,
normalized LMS, two partitions of 64 taps), subtracts the replica from the 12-bit ADC samples and returns 14-bit
cancelled samples at a constant latency of 96 samples. It is one flat block in IHP SG13G2 with nine of the kit's
SRAMs, four clocks (sym_clk, rx_clk, pclk, scan_clk) and three modes (func, shift, capture). One layout serves
two speed grades: the standard grade with sym_clk at 120 MHz and a 6 MS/s upstream grid, and the fast grade
with sym_clk at 132 MHz and 6.6 MS/s.

![Final layout of releases 3.0 and 3.1: SRAMs named, units shaded, spare groups black, routing not drawn](runs/layout.png)

**Status: release 3.1.** Release 3.1 is release 3.0's RTL, constraints and layout with the testbench
corrected, and both grades are signed off on it: `signoff/dragonera_ec.toml` at 120 MHz with the
requirements' limits, and `signoff/dragonera_ec_fast.toml` at 132 MHz with the fast grade's own (sym_clk
7.576 ns, rx_clk 9.470 ns, every `set_max_delay` bound 6.3 ns instead of 7.0 ns, port budgets and
uncertainties unchanged). Release 3.0's testbench placed its blocks one sample early after power-up and all
resets, and its `apb` run took the block phase from the first word that it judged, 44 samples off the
design's at 132 MHz, so it failed a correct design there. The bench now counts samples by the interface's
block rule and checks CLEAR against the snapshot window at both grades (verification note, Release 3.1).
The release run (run 26) built the layout from a clean checkout of commit a0319a4 with an empty build
folder. Its final DEF equals run 22's. Both grades gave SIGNOFF PASS with the release bars, with +1.090 ns
of setup slack at 120 MHz, +0.333 ns at 132 MHz and +0.055 ns of hold, every own check passed at both
grades, and `make handoff` passed with constraints for both grades. The block draws 54.46 mW at 120 MHz
(goal at most 63.08 mW) and 59.78 mW at 132 MHz (goal at most 69.39 mW). The metal-only ECO stage's trial
change, on this layout from a clean clone, was signed off at both grades (run 27). DRC's density rules were
not run, and IR drop was taken with each rail fed at its TopMetal1 pins.

**RTL freeze.** The outline was fixed at release 1.0's RTL freeze (commit b30e20d): a core of 2,063.5 x
1,470.4 um and a die of 2,083.7 x 1,493.1 um, sized at 53% utilization. Releases 2.0 and 2.1 keep it for pin
compatibility. Release 2.1's RTL is frozen at commit d137055, where its placed layout stands at 53.5% (run 19).
Its RTL differs from release 2.0's only by the spare groups. Releases 3.0 and 3.1 keep that RTL unchanged,
and their placed layout stands at 53.6% (run 22). A later RTL change needs a reason from a report, a review or a
failing test.

## Releases

| Release | Commit | Release run | Content |
|---|---|---|---|
| 1.0 | 4b801bf | run 11 (`runs/11_release.rst`) | the block as specified |
| 1.1 | 9c2d46d | run 13 (`runs/13_release_1_1.rst`) | `apb_irq`, IRQ_EN at 0x03C and ID version 0x02, by a functional ECO on the release 1.0 layout |
| 2.0 | 83b3221 | run 17 (`runs/17_release_2_0.rst`); run 16 with the extra DRC rules | clock gating from RTL, pin-compatible with 1.1, same function at the ports |
| 2.1 | 7ed42dc | run 21 (`runs/21_release_2_1.rst`); run 19 with `--record` | 70 spare groups for metal-only changes, laid out again from RTL with 2.0's function, pins and outline |
| 3.0 | b77e257 | run 23 (`runs/23_release_3_0.rst`); run 22 with `--record` and the extra DRC rules | a fast grade at 132 MHz beside the standard grade, one layout signed off at both, with 2.1's RTL, pins and outline |
| 3.1 | a0319a4 | run 26 (`runs/26_release_3_1.rst`); run 25 with `--record` | release 3.0's layout with the testbench's block phase corrected, both grades signed off |

Release 3.1 is rebuilt and signed off from its commit with

    make signoff SIGNOFF_ARGS=--release
    make handoff

`make signoff` builds the layout and runs both configurations side by side, each into a folder and log of its
own (`build/flow/signoff` with `logs/signoff.log`, `build/flow/signoff_fast` with `logs/signoff_fast.log`),
and then the own checks at both grades. It exits with an error unless both give SIGNOFF PASS and every own
check passes. `make signoff-standard` and `make signoff-fast` run one grade alone. Commits after a0319a4
change only documents, run records and `make ci`, which since then also runs the fast configuration's bench
and `make check-bench-bad`.

Releases 1.0, 1.1, 2.0, 2.1 and 3.0 are rebuilt exactly from their own commits with the same two commands,
each with `SIGNOFF_ARGS=--release` for its release bars:

    git checkout 4b801bf      # release 1.0
    git checkout 9c2d46d      # release 1.1: make signoff builds release 1.0's layout, then the ECO
    git checkout 83b3221      # release 2.0
    git checkout 7ed42dc      # release 2.1
    git checkout b77e257      # release 3.0

A sign-off of an older commit beside today's lock fails only its lock check where the lock has changed
since. Release 2.1's commit fails it on the fast grade's limits file, which it does not have (run 23).
Release 3.0's commit passes it at both grades, since today's lock holds only the two limits files (run 26),
so its sign-off gives run 23's verdicts: SIGNOFF PASS at the standard grade, and at the fast grade its own
bench's `apb` run fails, with coverage, mutants and gatesim.

`make power-baseline` rebuilds release 1.1's layout from its commit in a folder of its own and measures its
power in the steady-state window, the baseline of release 2.0's goal (run 14). `make spare-table` rebuilds
release 2.0's placed layout from its commit the same way and writes the spare groups' place table
(`flow/spare_groups.csv`) from it.

`make handoff` builds the hand-off views of the final layout into `build/flow/handoff/`, and fails unless the
LEF and Liberty checks pass. The LEF check compares every pin with release 1.1's pin table
(`flow/pins_release_1_1.csv`, generated by `scripts/pin_table.tcl` from release 1.1's final DEF).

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

## Targets

Measured on release 3.1's layout in run 26, the release run, except where a row names another run. The final
DEF is run 22's, and runs 22, 23 and 25 gave the same figures on it. Where one value is given, it holds at
both grades.

| Target (slow corner 1.08 V, 125 C, with OCV) | Limit | Standard grade | Fast grade |
|---|---|---|---|
| Clocks | standard: sym_clk 120 MHz, rx_clk 96 MHz; fast: 132 MHz, 105.6 MHz; pclk 50 MHz, scan_clk 25 MHz | setup slack +1.090 ns in func and capture, +2.651 ns in shift | +0.333 ns in func and capture, +1.951 ns in shift |
| Hold, slow and fast corner | 0 ns with 50 ps uncertainty | +0.055 ns (fast corner) | |
| Bound on crossings, resets and idle ports | 7.0 ns standard, 6.3 ns fast | sign-off `constrained` and `slack` pass | the same; reset recovery on the placed layout 3.425 ns (`make report-resets`) |
| Setup uncertainty | 250 ps sym_clk, 310 ps rx_clk, hold 50 ps, at both grades | in the SDC of every mode, sign-off `sdc` passes | |
| Port budgets | tx 3.3 ns, adc 5.7 ns in, us 4.7 ns out, APB 9 ns, at both grades | sign-off `sdc` and `slack` pass | |
| Utilization at RTL freeze | 53% (release 1.0's outline) | 53.6% placed, 55.8% final | |
| Outline | die at most 3,112,000 um2 | 2,083.7 x 1,493.1 um, 3,111,143 um2 | |
| Pins | those of release 1.1 | 159 of 159 as in release 1.1's table (LEF check of `make handoff`) | |
| Insertion delay | at most 2.7 ns per clock and mode | 2.394 ns (sym tree, sym_clk in func) | |
| Skew | at most 0.6 ns per domain and mode | 0.415 ns (sym tree), 0.183 ns (rx), 0.063 ns (pclk) | |
| Clock-gating setup and hold | met in func and capture at both corners | +2.762 ns setup (slow), +0.251 ns hold (fast) at the 121 gates' enables | +2.005 ns setup, +0.251 ns hold (`make report-gating`) |
| Coefficient read | no cell between u_coef and its capture registers, its clock no later than theirs | A_CLK 1.989 ns, registers 2.226 to 2.250 ns, setup +1.128 ns | setup +0.371 ns (`make check-coef-read`) |
| Scan chains | 8, none crossing a domain, within 5% per domain | 6 sym of 999, 1 rx of 91, 1 pclk of 289, the 140 spare flops included | |
| Clock gates | test enable on scan_en, one level, at least 4 registers an enable | 121 gates in 97 enable groups, 5,288 registers (`make check-gates`) | |
| Spare groups | every register within 200 um of a group on its clock, three pclk groups by u_apb | 70 groups, 2,240 cells at their table places, 6,290 of 6,290 registers in reach (`make check-spares`) | |
| scan_en against the test sequence | 5.0 ns in shift, three sym_clk periods in capture | 2.815 ns over 6,515 pins, against 5.0 and 25.0 ns | against 5.0 and 22.7 ns |
| Capture pulses | two per trigger, none under half a period | 4.167 ns (sym), 5.208 ns (rx) | 3.788 ns, 4.735 ns (`make check-controllers`) |
| Static IR drop | at most 3% per rail | 0.051% VDD, 0.059% VSS, ideal supplies at the TopMetal1 pins | 0.056%, 0.065% |
| Block period | 1,280 sym_clk cycles, 1,026 exactly since release 2.0 | 1,026 (BUSY_MAX, bench `workload`) | 1,026 |
| Latency | constant, 96 samples exactly since release 2.0 | 96, spread 0 | 96, spread 0 |
| Function at the ports | release 1.1's in every cycle | lockstep against release 1.1's RTL passes on the RTL (8 seeds) and the final netlist (3 seeds) | the same at 7.576 ns |
| Power | standard at most 63.08 mW (75% of release 1.1), fast at most 69.39 mW (the same energy a block) | 54.46 mW: registers 16.87, clock tree 13.53, SRAMs 17.33, logic 6.73 | 59.78 mW: 18.50, 14.83, 19.06, 7.40 |
| Size | about 31,000 placed cells | 48,920 synthesized cells (2,240 of them spare), 1.6 times the estimate | |
| Testbench | twelve runs on the RTL and both netlists, coverage 90%, mutants 26 of 30 and 14 of 20 | all pass; lines 98.3%, branches 96.1%; mutants 27 of 30 and 18 of 20 | the same |
| Sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |

Release 2.1's figures are in run 21's record, release 3.0's in run 23's.

## Open items

- The trial's layout on release 3.0 was checked by both trial configurations and by the own checks that do
  not read the register map (runs 24 and 27). The lockstep check is not run on it, since the change adds a
  register. Its hold into the TX_SEEN flop is +0.043 ns at the fast corner, below the release's +0.055 ns.
- The bad copy whose CTRL.CLEAR falls a block before its clear is done is caught only by the `apb` run's
  write early in a block (`make check-apb-bad`). The `apb` run keeps the coefficients at zero, so a clear
  that runs a block late while CTRL.CLEAR falls in time is seen by no bench run.
- The reciprocal's clamp in the bin processor is logic that no input reaches (mutant 18). It stays, because
  release 2.1's RTL changes only by the spare groups and releases 3.0 and 3.1 keep that RTL.
- The design is about 1.6 times the requirements' estimate of 31,000 cells (see `runs/00_sizing.rst`), 1.5
  times without the spare cells. Nothing was padded or cut.
- The spare groups are 70 and take 3.1% of the cell area, where the plan expected about 2%: a group of the
  plan's mix is 407 um2, and the sym groups must reach every row of the core, because another placement moves
  registers by hundreds of micrometres (run 18). They draw 0.72 mW, against the plan's estimate of 0.1 mW,
  which left out the flops' clock pins.
- Mutants 8, 18, 21, 101 and 107 survive sign-off's draw at both grades (27 of 30 and 18 of 20 caught, runs
  19, 22, 25 and 26). Mutant 18 is equivalent: the reciprocal's clamp is never reached, as the bin unit bench
  shows over every denominator. The verification note gives the reason for each. Release 3.1 changes the
  bench only where its block phase was wrong, so they have no new test.
- Synthesis makes no clock gate from this design's load enables (`tools/README.rst`), so the RTL instantiates
  them. The plan expected synthesis to map the enables.
- The static crossings of capture mode (APB and reset inputs) rest on the tester holding those inputs, as
  the test-control note says. Sign-off lists them and does not verify them.
- DRC's density rules were not run, and the block draws no metal fill. IR drop uses ideal supplies at the
  TopMetal1 pins. The kit's extra DRC rules ran on release 3.0's final GDS (run 22, 862 rules, nothing
  found), on its trial (run 24) and on release 2.0 (run 16), not on release 2.1.
- The capture mask list is conservative: every register behind an unknown source or an unknown gate enable is
  masked on the second capture pulse.
- Sign-off's rtl check compares 830 of its 21,179 points, all in the bin datapath's products, on random cycles
  rather than by proof (825 in run 19, 830 in run 22).

## Using the repository

The project needs the installed `signoff` command (its sign-off), the IHP SG13G2 kit under `$PDK_ROOT`, the
OpenROAD flow scripts under `$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions. `make image` also needs ImageMagick.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks, the fast configuration's lock, design and bench checks, the CTRL.CLEAR monitor, the `apb` run's four bad copies of the design and two bad copies of the bench at both grades, the lockstep check against release 1.1's RTL at both grades' periods, the flow through placement, the spare count and the cell models' check on the synthesized netlist, equivalence, the early sign-off and the floorplan and scan check on the placed layout |
| `make final` | RTL to GDS, each stage redone only when its inputs' content changes |
| `make signoff` | the layout from RTL, its whole sign-off at both grades side by side and the project's own checks on it at both grades (`make own-checks-bad` and `make lockstep-bad` show the checks failing on their bad inputs) |
| `make check-coef-read`, `make report-resets` | u_coef's read into its capture registers on the final layout, and the reset ports' recovery in shift and capture on the placed layout, at the grade of `GRADE` (`standard` or `fast`) |
| `make probe-phase`, `make probe-phase-before` | a monitor bound into the bench that lists where the design's blocks start against the bench's phase, the snapshot window and the stepped resets' range, in every run that uses the phase at both grades, on the checkout's bench or on release 3.0's |
| `make paths` | the setup endpoints near the limit in one scene (`SCENE`, `STAGE`), grouped by the units at both ends |
| `make handoff` | the hand-off views and their LEF and Liberty checks (`make handoff-bad` shows both failing) |
| `make power-baseline` | release 1.1's layout from its commit and its power in the steady-state window |
| `make power-duty`, `make power-duty-compare` | each register group's duty and each SRAM's accesses in the workload run (`build/power/duty_checkout/`), and release 1.1's groups, made from its own commit in `build/power/duty_release_1_1/`, beside the checkout's with the expected saving |
| `make power-table` | sign-off's per-instance power by unit and class (`POWER_REPORT`, `POWER_DEF`) |
| `make spare-table` | release 2.0's placed layout from its commit, and the spare groups' place table from it |
| `make check-spares` | the spare groups in the final layout against their table, their ties and flops, and every register's reach to a group on its clock (`check-spares-placed` on the placed layout, `check-spares-netlist` by name and type in the synthesized netlist, `check-spares-bad` on a table without one group and an RTL with keep on the group instances only) |
| `make check-cell-models` | every cell type of the synthesized and final netlists has a model in `tests/models/kit_cells.sv`, which `make kit-cells` writes from the kit's Liberty (`make check-cell-models-bad` shows it failing) |
| `make trial-start trial-synth trial-eco trial-layout`, `make trial-signoff` | the metal-only ECO stage with the trial change of `eco/trial/` on a copy of the release's routed database, and its sign-off (`make trial-bench`, `trial-bench-release`, `trial-refusals` and `trial-frozen-added` show its bench and checks, and their failures) |
| `make image` | the layout picture, `build/flow/layout.png` |

## Documents

- `doc/plan.rst`: the specification, with its numerics, transform, bin processor, schedule, clocking,
  floorplan and power chapters
- `doc/interface.rst`: ports and registers
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `doc/verification.rst`: the testbench runs and the own sign-off scripts
- `doc/test_control.rst`: the test-control note for the chip's DFT owner
- `doc/integration.rst`: the integration notes for the chip team
- `runs/`: the table of runs and a record of each run that decided something
- `tools/README.rst`: the tools and which one runs each step

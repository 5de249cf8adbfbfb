# dragonera-ec

dragonera_ec is the upstream echo canceller of one wire pair of an HDBaseT-class video extender transmitter.
It decimates the transmit PAM16 symbols (four per sym_clk cycle) to the upstream grid, keeps a
partitioned frequency-domain adaptive filter (overlap-save, 128-point transforms on 64-sample blocks,
normalized LMS, two partitions of 64 taps), subtracts the replica from the 12-bit ADC samples and returns 14-bit
cancelled samples at a constant latency of 96 samples. It is one flat block in IHP SG13G2 with nine of the kit's
SRAMs, four clocks (sym_clk, rx_clk, pclk, scan_clk) and three modes (func, shift, capture). One layout serves
two speed grades: the standard grade with sym_clk at 120 MHz and a 6 MS/s upstream grid, and the fast grade
with sym_clk at 132 MHz and 6.6 MS/s.

![Final layout of release 4.1, released outline (run 38, layout C): SRAMs named, units shaded, spare groups black, routing and fill not drawn](runs/layout.png)

**Status: release 4.1, released. `make signoff SIGNOFF_ARGS=--release THREADS=4` from clean checkouts with
empty build folders gave SIGNOFF PASS at both grades on both outlines, and every own check passed: the
released outline at commit 8a4d02d and the compact outline at commit 31f110d (run 39).**

Release 4.1 mends seven faults of release 4.0, found after its release, and adds the fill, density and
supply-feed work of runs 31 to 35:

- The first block after a sym reset, and after power-up with `sym_rst_n` released after `rx_rst_n`, is the one
  that the schedule chapter (Block start) gives. It came one block later.
- A CLEAR written before, during or just after a sym reset, or taken by a snapshot whose block had not yet
  performed it, is performed by the first block after initialisation, and CTRL.CLEAR falls when that block's
  bin pass ends. It stayed 1 for good, or fell with no clear performed.
- The refusals between two ADC samples taken are one overrun event, so two refusals on consecutive rx_clk
  cycles can no longer both vanish in the crossing into pclk.
- A sample exactly 12 rx_clk cycles after the last sample taken is taken and answered, as the schedule
  chapter has it. It was refused.
- Two overrun events two rx_clk cycles apart (a refusal, a sample taken and a refusal) are both counted at
  both grades, because the overrun crossing into pclk changes its toggle at most once every four rx_clk
  cycles. Both could vanish at the fast grade.
- The pclk logic takes every value that another reset can clear as a whole: the snapshot and the readback
  request across an APB reset, and the status events, counters, BUSY_MAX and read data across a sym or rx
  reset (clocking chapter, Resets). `make check-reset-crossings` lists each such crossing with its reason.
- The test-control note gives scan_en one rule (it changes only while scan_clk is low), and
  `make check-scan-en` also times its hold side at the chains at both corners.

The RTL changed in `ec_seq_start`, `ec_seq`, `ec_ups_rx`, `ec_apb` and `ec_sync_event`, so both outlines
were laid out again from RTL with release 4.0's floorplans, flow and spare tables, then filled: run 37 for the
first five mends, and run 38 for all seven. The pclk region now leaves out the overrun crossing's source
registers as well as the event toggles, and on the compact outline the ECO stage moves `u_rx_reset_sync` in
reach of the rx spare groups.
The ports differ from release 1.1's, and from release 4.0's, only in the cases listed under Function at the
ports below. The layouts of release 4.0 are no longer built by this checkout: release 4.0 is rebuilt from its
commit. The metal-only ECO trial (`eco/trial/`, the trial configurations) is not needed by the new layouts and
stays outside the build and CI. Its records are from commit 87ae54f on release 4.0's layouts (run 35), where
it runs as recorded. Its RTL patch still applies to this RTL, but the trial was not run on the new layouts.

**Release 4.0.** Release 4.0 is a compact derivative of release 3.1 for the chip's cost-reduced
product: the same RTL, SRAMs, function, clocks, modes, constraints, port budgets and limits in a die of
1,870.56 x 1,330.56 um (2,488,892 um2), 80.0% of the released outline's. The flow keeps both outlines, chosen
by `OUTLINE` (`released`, the default, or `compact`), each built into a folder of its own (`build/flow`,
`build/compact`). At release 4.0's commit the released outline builds release 3.1's layout byte for byte (run 22's final
DEF), and its configurations `signoff/dragonera_ec.toml` and `signoff/dragonera_ec_fast.toml` are unchanged. The
compact layout is signed off at both grades by `signoff/dragonera_ec_compact.toml` (120 MHz) and
`signoff/dragonera_ec_compact_fast.toml` (132 MHz), which include the same locked limits and add the die goal
(at most 2,488,914 um2) and release 3.1's recorded power as goals (54.461 and 59.777 mW). The floorplan note
(`doc/plan/floorplan.rst`, Compact outline) derives the compact core, and run 28 records the floorplans
tried. The release run (run 30) built both outlines from a clean checkout of commit 071becc with an empty
build folder: the released outline's final DEF equals run 22's and the compact one's equals run 28's. All
four configurations gave SIGNOFF PASS with the release bars, every own check passed on both outlines at
both grades, and `make handoff` passed for both outlines. On the compact layout the block closes with
+1.082 ns of setup at 120 MHz, +0.325 ns at 132 MHz and +0.041 ns of hold, and draws 54.15 mW and 59.44 mW.
The metal-only ECO stage's trial change, written onto the compact layout's own spare groups, was signed off
at both grades by the compact twins of the trial configurations (run 29). DRC's density rules were not run,
and IR drop was taken with each rail fed at its TopMetal1 pins.

![Final layout of release 4.1, compact outline (run 38, layout E), at the same scale](runs/layout_compact.png)

**RTL freeze.** The released outline was fixed at release 1.0's RTL freeze (commit b30e20d): a core of
2,063.5 x 1,470.4 um and a die of 2,083.7 x 1,493.1 um, sized at 53% utilization, the requirements' figure
at RTL freeze. Releases 2.0 to 3.1 keep it for pin compatibility, and their placed layout stands at 53.6% (run
22). Release 2.1's RTL is frozen at commit d137055 and differs from release 2.0's only by the spare groups;
releases 3.0, 3.1 and 4.0 keep it unchanged. The compact outline's utilization target is its own sizing,
67.5% placed, derived from its die goal in the floorplan note; each outline's check reads its own target.
A later RTL change needs a reason from a report, a review or a failing test. Release 4.1 changes it for the
seven faults above, each with a failing test or the reset-crossing report (runs 36 and 38).

## Releases

| Release | Commit | Release run | Content |
|---|---|---|---|
| 1.0 | 4b801bf | run 11 (`runs/11_release.rst`) | the block as specified |
| 1.1 | 9c2d46d | run 13 (`runs/13_release_1_1.rst`) | `apb_irq`, IRQ_EN at 0x03C and ID version 0x02, by a functional ECO on the release 1.0 layout |
| 2.0 | 83b3221 | run 17 (`runs/17_release_2_0.rst`); run 16 with the extra DRC rules | clock gating from RTL, pin-compatible with 1.1, same function at the ports |
| 2.1 | 7ed42dc | run 21 (`runs/21_release_2_1.rst`); run 19 with `--record` | 70 spare groups for metal-only changes, laid out again from RTL with 2.0's function, pins and outline |
| 3.0 | b77e257 | run 23 (`runs/23_release_3_0.rst`); run 22 with `--record` and the extra DRC rules | a fast grade at 132 MHz beside the standard grade, one layout signed off at both, with 2.1's RTL, pins and outline |
| 3.1 | a0319a4 | run 26 (`runs/26_release_3_1.rst`); run 25 with `--record` | release 3.0's layout with the testbench's block phase corrected, both grades signed off |
| 4.0 | 071becc | run 30 (`runs/30_release_4_0.rst`); run 28 with `--record` | a compact outline in 80% of the die beside the released one, both signed off at both grades |
| 4.1 | 8a4d02d (released outline), 31f110d (compact) | run 39 (`runs/39_release_4_1.rst`); run 38 with `--record` | seven mends of release 4.0's function, fill and density, both outlines laid out again from RTL |

Release 4.0 is rebuilt and signed off from its commit with

    make signoff SIGNOFF_ARGS=--release                  # the released outline, build/flow
    make signoff SIGNOFF_ARGS=--release OUTLINE=compact  # the compact outline, build/compact
    make handoff
    make handoff OUTLINE=compact

`make signoff` builds the outline's layout and runs its two configurations side by side, each into a folder
and log of its own (`signoff` with `logs/signoff.log` and `signoff_fast` with `logs/signoff_fast.log` in the
outline's build folder), and then the own checks at both grades. It exits with an error unless both give
SIGNOFF PASS and every own check passes. `make signoff-standard` and `make signoff-fast` run one grade alone.
Run the two outlines one after the other, so that no more than two sign-offs run at once. Commits after
071becc change only documents and run records.

Release 4.1 is rebuilt and signed off from commit 31f110d with the same commands and `THREADS=4`, the
thread count at which its layouts were made; the flow gives the same layout again only at the same count.
The released outline was released from commit 8a4d02d, and commit 31f110d's flow builds the same final DEF
for it. Commits after 31f110d change only documents and run records.
`make signoff` builds the filled layout as well, which the configurations read.

Releases 1.0 to 3.1 are rebuilt exactly from their own commits with `make signoff SIGNOFF_ARGS=--release`
and `make handoff`:

    git checkout 4b801bf      # release 1.0
    git checkout 9c2d46d      # release 1.1: make signoff builds release 1.0's layout, then the ECO
    git checkout 83b3221      # release 2.0
    git checkout 7ed42dc      # release 2.1
    git checkout b77e257      # release 3.0
    git checkout a0319a4      # release 3.1

A sign-off of an older commit beside today's lock fails only its lock check where the lock has changed
since. Release 2.1's commit fails it on the fast grade's limits file, which it does not have (run 23).
Today's lock holds the two limits files and release 3.1's testbench and case data, which release 3.1's
commit holds as they are.

`make power-baseline` rebuilds release 1.1's layout from its commit in a folder of its own and measures its
power in the steady-state window, the baseline of release 2.0's goal (run 14). `make spare-table` rebuilds
release 2.0's placed layout from its commit the same way and writes the released outline's spare table
(`flow/spare_groups.csv`) from it. `make spare-table OUTLINE=compact` places the compact outline with the
spare groups left to the placer and writes `flow/spare_groups_compact.csv` from it, with each domain's count
taken from the netlist.

`make handoff` builds the hand-off views of the outline's final layout into its build folder's `handoff/`
(`build/flow/handoff/`, or `build/compact/handoff/` with `OUTLINE=compact`), and fails unless the LEF,
Liberty and grade checks pass. The LEF check compares every pin with the outline's pin table: release 1.1's
for the released outline (`flow/pins_release_1_1.csv`) and the compact outline's own
(`flow/pins_compact.csv`, written from its final DEF by `make pin-table OUTLINE=compact`), both generated by
`scripts/pin_table.tcl`.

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

Release 4.1's figures come from the release run (run 39), which built run 38's layouts (layout C on the
released outline, layout E on the compact one) again from clean checkouts, with the same final DEFs, and
signed them off with the release bars and the own checks at both grades; the clock-gating figures come from
`make report-gating` on the same layouts. Where one value is given in a column pair, it holds
at both grades. Each outline's utilization is judged against its own target: 53% at RTL freeze for the
released outline, as the requirements set it, and 67.5% for the compact one, derived from its die goal.

| Target (slow corner 1.08 V, 125 C, with OCV) | Limit | Released, standard | Released, fast | Compact, standard | Compact, fast |
|---|---|---|---|---|---|
| Clocks | standard: sym_clk 120 MHz, rx_clk 96 MHz; fast: 132 MHz, 105.6 MHz; pclk 50 MHz, scan_clk 25 MHz | setup +0.973 ns in func and capture, +3.341 ns in shift | +0.216 ns, +2.641 ns | +1.105 ns, +2.902 ns | +0.348 ns, +2.202 ns |
| Hold, slow and fast corner | 0 ns with 50 ps uncertainty | +0.041 ns (fast corner) | | +0.062 ns (fast corner) | |
| Bound on crossings, resets and idle ports | 7.0 ns standard, 6.3 ns fast | sign-off `constrained` and `slack` pass; reset recovery slack 2.041 ns | the same at 6.3 ns, 1.341 ns | `constrained` and `slack` pass; 3.716 ns | the same at 6.3 ns, 3.016 ns |
| Setup uncertainty, port budgets | 250 ps sym_clk, 310 ps rx_clk, hold 50 ps; tx 3.3 ns, adc 5.7 ns in, us 4.7 ns out, APB 9 ns | sign-off `sdc` and `slack` pass | | the same | |
| Utilization | 53% released (RTL freeze), 67.5% compact | 53.9% placed, 56.0% final | | 67.5% placed, 70.4% final | |
| Outline | die at most 3,112,000 um2; compact at most 2,488,914 um2 | 2,083.68 x 1,493.10 um, 3,111,143 um2 | | 1,870.56 x 1,330.56 um, 2,488,892 um2 | |
| Pins | release 1.1's edges, stretches and layers | 159 of 159 as in release 1.1's table | | 159 of 159 as in the compact table | |
| Insertion delay | at most 2.7 ns per clock and mode | 2.496 ns (sym tree, sym_clk in func) | | 2.362 ns | |
| Skew | at most 0.6 ns per domain and mode | 0.406 ns (sym), 0.207 ns (rx), 0.024 ns (pclk) | | 0.355 ns, 0.201 ns, 0.056 ns | |
| Clock-gating setup and hold | met in func and capture at both corners | +4.887 ns setup, +0.213 ns hold | +4.130 ns, +0.213 ns | +5.093 ns setup, +0.248 ns hold | +4.336 ns, +0.248 ns |
| Coefficient read | no cell between u_coef and its capture registers, its clock no later than theirs | A_CLK 2.100 ns, registers 2.332 to 2.356 ns, setup +1.096 ns | +0.339 ns | A_CLK 2.011 ns, registers 2.269 to 2.295 ns, setup +1.108 ns | +0.351 ns |
| Scan chains | 8, none crossing a domain, within 5% per domain | 6 sym of 999, 1 rx of 95, 1 pclk of 358, the 140 spare flops included | | the same | |
| Spare groups | every register within 200 um of a group on its clock, three pclk groups by u_apb | 70 groups, 6,363 of 6,363 registers in reach | | 70 groups from the compact table, 6,363 of 6,363 registers in reach | |
| scan_en against the test sequence | 5.0 ns in shift, three sym_clk periods in capture; hold at the chains at both corners | 2.720 ns over 6,588 pins; hold margin 18.341 ns (fall) and 18.800 ns (rise) | | 2.865 ns; 18.451 ns and 18.908 ns | |
| Static IR drop, fed at the chip's TopMetal2 crossings | at most 3% per rail | 0.067% VDD, 0.039% VSS | 0.069%, 0.041% | 0.047%, 0.042% | 0.052%, 0.046% |
| Block period, latency | 1,026 cycles and 96 samples exactly | 1,026, 96, spread 0 | the same | the same | the same |
| Function at the ports | release 1.1's in every cycle, except the mends below | lockstep on the RTL (8 seeds) and the final netlist (3 seeds) against release 1.1 with the mends | the same at 7.576 ns | final netlist, 3 seeds | the same at 7.576 ns |
| Power | standard at most 63.08 mW, fast at most 69.39 mW; compact at most 54.461 and 59.777 mW (release 3.1's) | 54.49 mW: registers 17.13, clock tree 13.29, SRAMs 17.32, logic 6.74 | 59.79 mW: 18.76, 14.56, 19.05, 7.42 | 53.76 mW: 17.17, 12.48, 17.32, 6.79 | 58.98 mW: 18.81, 13.65, 19.06, 7.47 |
| Size | about 31,000 placed cells | 49,134 synthesized cells (2,240 spare), cell area 928,312 um2 | | the same netlist, cell area 931,156 um2 | |
| Testbench | twelve runs, coverage 90%, mutants 26 of 30 and 14 of 20 | all pass; lines 98.35%, branches 96.21%; mutants 27 of 30, 17 of 20 | the same | the same | the same |
| Sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS, release bars (run 39) | SIGNOFF PASS, release bars (run 39) | SIGNOFF PASS, release bars (run 39) | SIGNOFF PASS, release bars (run 39) |

Function at the ports differs from release 1.1's, and from release 4.0's, in these cases alone, which the
lockstep check ports to release 1.1's RTL (`tests/lockstep/mends.patch`):

- After a sym reset, and at power-up with `sym_rst_n` released after `rx_rst_n`, the first block starts one
  block earlier, so one block fewer of cancelled samples is 0 with an underrun.
- A CLEAR that meets a sym reset is performed by the first block after initialisation, and CTRL.CLEAR falls
  after its bin pass. It used to stay 1, or to fall with no clear.
- The refusals between two samples taken count as one overrun event.
- A sample exactly 12 rx_clk cycles after the last sample taken is taken, answered and counted, so the next
  sample fewer than 12 cycles after it is refused. Release 1.1 refused it.
- Two overrun events two rx_clk cycles apart are both counted, and the second takes two rx_clk cycles more
  to reach STATUS and OVERRUN_COUNT.
- A readback takes one more pclk cycle from the COEF_SEL write, and COEF_STATUS reads BUSY from the write on.
  After a sym reset the readback registers read 0 within three pclk cycles, not at once.
- A snapshot whose edge comes less than one pclk cycle before a pclk reset takes the reset values, and events
  in flight at a sym or rx reset can be counted or lost.

Release 4.0's figures are in run 30's record, release 3.0's in run 23's.

### Fill and density (runs 32 to 34, release 4.0's layouts)

The fill stage runs on the new layouts as it did on release 4.0's (run 38: 755,564 metal fill shapes and
200,387 fill obstructions on the released outline, and `check-fill` and `check-fill-routed` pass on both
outlines). The density figures below were measured on release 4.0's filled layouts and were not taken again.

| Figure | Limit | Released, standard | Released, fast | Compact, standard | Compact, fast |
|---|---|---|---|---|---|
| Density, the kit's rules | every rule of a layer the block owns | all pass; TM2.c open (TopMetal2 is the chip's) | | all pass; TM2.c open | |
| Lowest global density: Activ, Metal1 to Metal5, TopMetal1 | 35%, 35%, 25% | Activ 35.73%, Metal 40.06% (Metal5), TopMetal1 32.86% | | Activ 37.94%, Metal 36.75% (Metal2), TopMetal1 32.01% | |
| Lowest 800 um window: Activ, Metal1 to Metal5 | 25% | 33.83%, 29.88% (Metal4) | | 36.35%, 30.17% (Metal5) | |
| Static IR drop, each strap fed at one end | not a limit: the bound | | 0.718%, 0.700% | | 0.704%, 0.642% |
| Power with the fill drawn as grounded metal | 63.081 and 69.389 mW; compact 54.461 and 59.777 mW | 54.875 mW | 60.232 mW | 54.452 mW | 59.773 mW |
| Setup and hold with the fill drawn as grounded metal | 0 ns, hold with 50 ps uncertainty | +0.903 ns, +0.057 ns | +0.146 ns, +0.057 ns | +1.004 ns, +0.037 ns | +0.247 ns, +0.037 ns |

Sign-off judges timing and power without the fill, since its extraction does not read it (run 33).

## Open items

Release 4.1:

- A release run takes about two and a half hours on this machine: each sign-off pair takes 50 to 60
  minutes, most of it the kit's extra DRC rules on the filled GDS, and the layouts about 15 minutes.
- The density configurations (`signoff/dragonera_ec_density.toml`, `..._compact_density.toml`) and the
  one-edge bound (`make signoff-edge`) were not run on the new layouts; their figures are release 4.0's
  (runs 32 to 34). TopMetal2's global density (TM2.c) stays open in both, since the block draws no
  TopMetal2: the chip's stripes and fill must bring it to 25% over the block (integration notes, Fill and
  density).
- The fill-aware power and timing (`make signoff-fill-rc`) and `make fill-extraction` were not run on the new
  layouts. On release 4.0's compact layout the fill drawn as grounded metal left 9 and 4 uW of the power
  goals (run 33); the new compact layout draws 54.167 and 59.430 mW without fill, 15 uW more at the standard
  grade than release 4.0's.
- Mutants 19, 21, 25, 90, 102 and 109 survive at both grades
  (27 of 30 and 17 of 20 caught). 19 is the reciprocal's clamp, which no input reaches (release 4.0's 18), and
  21 is u_xdl's memory enable under scan_en (release 4.0's 21). 102 and 109 are the mutations that
  `make check-mutant-proofs` proves change no output of their units (release 4.0's 101 and 107). 25 holds
  the test-mode select of the sym reset's pclk synchronizer at 1 in functional mode, which releases the pclk
  side of the sym reset two pclk edges earlier during initialisation; no port shows that in a simulation
  without delays, and no test or proof covers it. 90 loads the staged DELTA on every pclk edge; it differs
  only for a DELTA write whose access phase ends exactly on the snapshot edge, inside the snapshot window,
  where the interface lets either block take the write, so no port test written from the specification
  can catch it. The `config` run now writes each DELTA change just after the window, which catches a copy
  whose bundle bypasses the staged copy.
- The reset-crossing check (`make check-reset-crossings`) stands in for a reset-domain check that sign-off
  does not make: its crossings check judges clock crossings only, and an entry for a reset crossing
  matches no crossing there. Four of its 21 entries cover the sym datapath's registers by unit with one
  reason (initialisation rewrites the memory regions and each pass reloads its registers); those registers
  were not read one by one.
- The overrun crossing's margin for setup, hold and jitter (clocking chapter, Crossings) is derived from the
  crossing bound and the flop's Liberty figures; no simulation with delays shows it.
- The bench's twelve runs take about 55 s in all, over the 40 s that sign-off advises (45 s before the
  overrun checks).
- The bench's `scan` run lowers scan_en 2 to 39 ns into cycle 0, wider than the test-control note's 20 to 35
  ns, and ends test mode with a pclk reset alone, where the note now asks for all three resets; the lockstep
  bench does the same. Both still pass.
- Current density on the supply grid is not checked: it is not a target of the requirements, and sign-off
  does not judge it.

Earlier releases:

- The compact outline's power fits release 3.1's figures with 0.71 and 0.80 mW to spare in release 4.1 (53.76
  and 58.98 mW, run 38), and only at the placement density of 0.75. A compact layout placed at the released
  0.60 drew 55.34 mW (run 28), and two of run 38's compact layouts missed the goals by 0.19 to 0.24 mW.
- The compact outline's fast-grade setup binds on one path in u_bin's datapath (`g_flags[8].imaginary` into
  `u_error_mul.partial_low[24]`), whose slack moved between -0.352 and +0.348 ns over run 38's layouts of the
  same floorplan. The compact placer also draws `u_rx_reset_sync` out of the rx spare groups' reach, so the
  ECO stage moves it after routing (run 38).
- Release 4.1's fast grade closes with +0.216 ns of setup on the released outline, against +0.333 ns in
  release 4.0, on the same flow and floorplan (run 38).
- The compact pclk region leaves part of its 240 um square empty, since it keeps other cells out and u_apb
  needs about a third of it. A smaller region was tried with a wider corridor and not kept (run 28).
- The compact trial's layout was checked by both of its configurations and by the own checks that do not
  read the register map (run 29), as on the released outline; the lockstep check is not run on it, since
  the change adds a register.
- The compact layout picture's legend is cut at its right edge, since the picture is drawn narrower at the
  released layout's scale.
- The trial's layout on release 3.0 was checked by both trial configurations and by the own checks that do
  not read the register map (runs 24 and 27). Its hold into the TX_SEEN flop is +0.043 ns at the fast corner,
  below the release's +0.055 ns.
- The bad copy whose CTRL.CLEAR falls a block before its clear is done is caught only by the `apb` run's
  write early in a block (`make check-apb-bad`). A clear that runs a block late while CTRL.CLEAR falls in
  time is caught by the `converge` run from release 4.1 (run 31).
- The reciprocal's clamp in the bin processor is logic that no input reaches (mutant 19 in release 4.1's
  draw). It stays, because release 4.1 changes only the RTL that its mends need.
- The design is about 1.6 times the requirements' estimate of 31,000 cells (see `runs/00_sizing.rst`), 1.5
  times without the spare cells. Nothing was padded or cut.
- The spare groups are 70 and take 3.1% of the cell area, where the plan expected about 2%: a group of the
  plan's mix is 407 um2, and the sym groups must reach every row of the core, because another placement moves
  registers by hundreds of micrometres (run 18). They draw 0.72 mW, against the plan's estimate of 0.1 mW,
  which left out the flops' clock pins.
- In release 4.0's draw, mutants 8, 18, 21, 101 and 107 survived at both grades (27 of 30 and 18 of 20, runs
  19 to 31); the verification note gives the reason for each.
- Synthesis makes no clock gate from this design's load enables (`tools/README.rst`), so the RTL instantiates
  them. The plan expected synthesis to map the enables.
- The static crossings of capture mode (APB and reset inputs) rest on the tester holding those inputs, as
  the test-control note says. Sign-off lists them and does not verify them.
- Release 4.0 and earlier carry no fill and were never held to the kit's density rules; release 4.1 adds
  both (runs 33 and 34). The kit's extra DRC rules ran on release 3.0's final GDS (run 22, 862 rules,
  nothing found), on its trial (run 24), on release 2.0 (run 16) and on the compact layout at both grades
  (run 28, 862 rules, nothing found), not on release 2.1.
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
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks, the fast configuration's lock, design and bench checks, the CTRL.CLEAR monitor, the `apb` run's four bad copies of the design and its copy with a stuck held overrun pulse, the `converge` run's late-clear copy and two bad copies of the bench at both grades, the lockstep check against release 1.1's RTL with the later mends at both grades' periods, the reset-crossing check and its bad inputs, the flow through placement, the spare count and the cell models' check on the synthesized netlist, equivalence, the early sign-off and the floorplan and scan check on the placed layout, the compact configurations' lock and design checks, and the floorplan and scan check on the compact outline's placed layout |
| `make final` | RTL to GDS, each stage redone only when its inputs' content changes; every target takes `OUTLINE=compact` for the compact outline (`build/compact`) |
| `make groute` | a global route of the tree's database with its congestion report and timing, to judge a floorplan before detailed routing |
| `make report-bands` | the placed cells' fill of each band between the macro rows |
| `make pin-table OUTLINE=compact` | the compact outline's pin table from its final DEF |
| `make signoff` | the layout from RTL, its whole sign-off at both grades side by side and the project's own checks on it at both grades (`make own-checks-bad` and `make lockstep-bad` show the checks failing on their bad inputs) |
| `make check-coef-read`, `make report-resets` | u_coef's read into its capture registers on the final layout, and the reset ports' recovery in shift and capture on the placed layout, at the grade of `GRADE` (`standard` or `fast`) |
| `make probe-phase`, `make probe-phase-before` | a monitor bound into the bench that lists where the design's blocks start against the bench's phase, the snapshot window and the stepped resets' range, in every run that uses the phase at both grades, on the checkout's bench or on release 3.0's |
| `make paths` | the setup endpoints near the limit in one scene (`SCENE`, `STAGE`), grouped by the units at both ends |
| `make handoff` | the hand-off views and their LEF and Liberty checks (`make handoff-bad` shows both failing) |
| `make power-baseline` | release 1.1's layout from its commit and its power in the steady-state window |
| `make power-duty`, `make power-duty-compare` | each register group's duty and each SRAM's accesses in the workload run (`build/power/duty_checkout/`), and release 1.1's groups, made from its own commit in `build/power/duty_release_1_1/`, beside the checkout's with the expected saving |
| `make power-table` | sign-off's per-instance power by unit and class (`POWER_REPORT`, `POWER_DEF`) |
| `make spare-table` | the spare groups' place table of the outline: from release 2.0's placed layout (released), or from a compact placement with the groups left to the placer |
| `make check-spares` | the spare groups in the final layout against their table, their ties and flops, and every register's reach to a group on its clock (`check-spares-placed` on the placed layout, `check-spares-netlist` by name and type in the synthesized netlist, `check-spares-bad` on a table without one group and an RTL with keep on the group instances only) |
| `make check-cell-models` | every cell type of the synthesized and final netlists has a model in `tests/models/kit_cells.sv`, which `make kit-cells` writes from the kit's Liberty (`make check-cell-models-bad` shows it failing) |
| `make trial-start trial-synth trial-eco trial-layout`, `make trial-signoff` | the metal-only ECO stage with the trial change of `eco/trial/` (`eco/trial/compact/` with `OUTLINE=compact`) on a copy of the outline's routed database in a trial folder of its own (`build/eco_trial`, `build/eco_trial_compact`), and its sign-off (`make trial-bench`, `trial-bench-release`, `trial-refusals` and `trial-frozen-added` show its bench and checks, and their failures) |
| `make fill` | the fill stage on the outline's routed database (`7_fill.def`, metal fill and fill obstructions) and the filled GDS (`final_fill.gds`, with the Activ and GatPoly fill), from the block's fill rules (`flow/fill_rules.py`) |
| `make check-fill`, `make report-density` | where fill may not lie, on the filled GDS (`make check-fill-bad` shows it failing on six bad inputs), and each layer's global density and lowest and highest 800 um window (`report-density-routed` before fill) |
| `make density-scratch` | the kit's density rules and each layer's density on the routed GDS and on a scratch fill from the platform's fill rules |
| `make fill-extraction`, `make fill-rc`, `make signoff-fill-rc`, `make fill-cap` | sign-off's parasitics with and without fill; the fill-aware view (fill drawn as grounded metal) and sign-off's power, slack and goals on it at both grades; the capacitance that each layer's fill adds to the clock nets and the others |
| `make feed-sources`, `make signoff-edge` | the chip's feed points for sign-off from the final DEF (`check-feed-bad` shows the script failing on three bad inputs), and the one-edge bound's power and ir run at the fast grade |
| `make trial-front-fill` | the trial's GDS-only front-end fill against the start's, and its failure on a missing shape |
| `make check-reset-crossings` | every register that captures from one that another reset clears at once, in the RTL with test mode off, each covered by a reasoned entry of `scripts/reset_crossings.toml` (`check-reset-crossings-bad` shows it failing on release 4.0's `ec_apb.sv` and on four broken lists) |
| `make check-mutant-proofs` | the proofs that mutants 101 and 107 change no output of their units, with SBY (`check-mutant-proofs-bad` shows each proof failing on its bad input) |
| `make image` | the layout picture, `build/flow/layout.png` (`build/compact/layout.png`), both outlines at one scale |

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

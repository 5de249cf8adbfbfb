================================
12 Release 1.1 ECO, signed off
================================

Run 12 is the whole sign-off of release 1.1, the interrupt output added by a functional ECO on the routed
database of release 1.0. The build folder held release 1.0's layout, rebuilt from this checkout, and the
ECO stage ran on it. With the files of commit 407164f we then ran::

    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/dragonera_ec_irq.toml --only drc -j 4 --out build/eco/so_drc

The first gave ``SIGNOFF PASS`` with the configuration ``signoff/dragonera_ec_irq.toml`` (30 checks passed,
frozen and goals among them) and wrote the release 1.1 rows of ``runs/signoff.csv``. Every own check passed
on the ECO layout, in 42 minutes 27 seconds for the whole command. The second ran the kit's extra DRC rules,
which a release run leaves out at this size, on the release 1.1 GDS. It found no marker in any of the main
or extra decks (28 minutes). The verdict lines and the own checks' output are in
``12_eco_signoff_excerpt.txt``.

The ECO
-------

The stage (``flow/eco_irq.tcl``) reads the release 1.0 database, finds the five registers that the
resynthesized patched RTL adds, and writes their logic out as 29 gates beside u_apb. The new cells are
placed at the mean position of what they connect to and legalized with every release cell locked. 75 fill
cells gave way and were replaced by new fill. The pclk leaves within the tree's cluster diameter drive eight
registers each, so one new leaf buffer (``clkbuf_leaf_irq``) from the nearest tree node with spare fanout
clocks the five registers. They join the pclk chain after ``u_apb.prdata_q[29]``, ahead of ``scan_out[7]``.
``apb_irq`` takes a free slot of the north edge's pin grid on Metal2, 0.84 um east of the last APB pin, with an
output buffer beside it. The 77 nets whose pins changed lost their wires and were routed again, globally and
then in detail. Local repair at both corners, with every release cell and untouched net held, added nothing.

The first build of the ECO failed the equivalence check on ``u_apb.pslverr_q`` and the four IRQ_EN
registers, and the gate-level bench got PSLVERR on every transfer to 0x03C. Synthesis keeps PSLVERR, which
resets to 1, in a flip-flop that resets to 0 and holds its complement, so the new decode drove it with the
wrong polarity. The stage now counts the inverters between each patched register and its port and builds the
decode for the polarity found (an OR2 on the complement in place of a NOR2B, and an AND2 in the write
enable). It stops if a read-data register is kept inverted.

Sign-off counts 36 cells added, none moved, removed or resized, and 99 nets rerouted. The ECO stage removed
the wires of 77 of them, and the detailed router moved the wires of 22 neighbouring nets while it routed
those. The frozen check, against the release 1.0 DEF, keeps placement, clock tree, outline and pins with the
new leaf, the five registers and ``apb_irq`` listed as exceptions, and passed.

Before and after
----------------

Run 11 is the release run of release 1.0. The per-mode slacks, power and IR drop of release 1.0 come from
sign-off's slack, power and IR checks run again on release 1.0's layout, rebuilt from this checkout, whose
figures equal run 11's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 (release 1.0)
     - Run 12 (release 1.1)
   * - Verdict
     - SIGNOFF PASS, release bars
     - SIGNOFF PASS, with ``--record``
   * - Cells added, removed, resized, moved
     - none
     - 36, 0, 0, 0
   * - Nets rerouted
     - none
     - 99 (77 by the ECO stage)
   * - Setup slack, func and capture, slow corner
     - +0.834 ns
     - +0.833 ns
   * - Setup slack, shift, slow corner
     - +2.665 ns
     - +2.199 ns
   * - Hold slack, every mode, fast corner
     - +0.044 ns
     - +0.044 ns
   * - Hold slack, every mode, slow corner
     - +0.282 ns
     - +0.282 ns
   * - pclk tree in func: sinks, insertion, skew
     - 290, 1.224 to 1.236 ns, 0.012 ns
     - 295, 1.224 to 1.260 ns, 0.036 ns
   * - pclk tree in shift and capture (scan_clk)
     - 288, 1.999 to 2.011 ns, 0.012 ns
     - 293, 1.999 to 2.035 ns, 0.036 ns
   * - sym_clk and rx_clk trees
     - 5,965 and 93 sinks, skew 0.535 and 0.386 ns
     - unchanged
   * - Scan chains
     - six of 988 or 989, 81, 276
     - six of 988 or 989, 81, 281
   * - scan_en arrival with setup
     - 2.440 ns, 6,293 SCE pins
     - 2.440 ns, 6,298 SCE pins
   * - Cell area after routing, final utilization
     - 886,340 um2, 54.6%
     - 887,017 um2, 54.6%
   * - Power, workload, typical corner
     - 82.88 mW
     - 82.90 mW
   * - Static IR drop, ideal supplies at TopMetal1
     - 0.058% (0.693 mV)
     - 0.058% (0.693 mV)
   * - DRC, main rules
     - 0
     - 0
   * - DRC, the kit's extra rules
     - not run (release), 0 in run 10 on an earlier layout
     - 0
   * - LVS
     - pass
     - pass

The worst shift path is now ``apb_paddr[2]`` to ``u_apb.pslverr_q`` under the 7.0 ns bound of shift, which
the IRQ_EN decode lengthened by 0.47 ns. The pclk tree's latest sink is ``u_apb.irq_q`` on the new leaf,
24 ps after the release's latest, and the skew of 0.036 ns is far inside the 0.6 ns limit.

Checks seen to fail
-------------------

``make irq-bad`` shows each new or patched own check failing on a bad input: the frozen check on a release
start with one u_apb register moved 4.8 um, the tree comparison on a sym tree with one sink less, the
four-state reset run of the patched RTL and of the ECO netlist with IRQ_EN's reset removed, and the scan shift
run without the exit reset. The hand-off checks' bad inputs are run by ``make handoff-bad``.

Not checked
-----------

DRC's density rules were not run, and IR drop feeds each rail at its TopMetal1 pins. The unit bench of u_apb
in ``tests/unit/apb`` tests release 1.0's RTL only. No mutant of the draws falls in the interrupt logic, and
hand-made faults stand in (verification note).

=================
13 Release 1.1
=================

Run 13 is the release run of release 1.1. A clean clone of commit 9c2d46d got an empty build folder (a link
to a new folder under /var/cache), and then ran::

    make signoff SIGNOFF_ARGS=--release
    make handoff

``make signoff`` built release 1.0's layout from RTL to GDS, then the patched copy, its synthesis and the ECO
stage on release 1.0's routed database, and gave ``SIGNOFF PASS`` with the release bars on the ECO layout:
31 checks passed with the configuration ``signoff/dragonera_ec_irq.toml``, lock, frozen, goals and record
among them (21 of 21 figures within 2% of ``runs/signoff.csv``), and rebuilt, levels and faults had nothing
to judge. Every own check passed, and the command exited 0 after 30 minutes 40 seconds, both flows included.
``make handoff`` then built the release 1.1 views from the ECO layout in 19 minutes 31 seconds, and its checks passed.
The verdict lines and the own checks' and hand-off checks' output are in ``13_release_1_1_excerpt.txt``.

An earlier attempt at this run was stopped once its sign-off had passed, because its clone stood where the
lock could not be found and sign-off's lock check was not applicable. This run's clone stood beside the
lock, and the lock check passed.

Layout
------

The ECO stage did what it did in run 12 (36 cells added, 75 fill cells gave way, ``clkbuf_leaf_irq`` from
``clkbuf_4_4__f__000469_``, 77 nets routed again, nothing added by local repair), and every recorded figure
equals run 12's. The release run leaves the kit's extra DRC rules out at this size. They ran in run 12 on the
same GDS and found nothing.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 (release 1.0)
     - Run 13 (release 1.1)
   * - Verdict
     - SIGNOFF PASS, release bars, 30 checks
     - SIGNOFF PASS, release bars, 31 checks (frozen and ECO goals added)
   * - Cells added, removed, resized, moved
     - none
     - 36, 0, 0, 0
   * - Nets rerouted
     - none
     - 99 (77 by the ECO stage, 22 neighbours moved by the router)
   * - Setup slack, func and capture, slow corner
     - +0.834 ns
     - +0.833 ns
   * - Setup slack, shift, slow corner
     - +2.665 ns
     - +2.199 ns (``apb_paddr[2]`` to ``u_apb.pslverr_q``)
   * - Hold slack, every mode, fast and slow corner
     - +0.044 ns and +0.282 ns
     - +0.044 ns and +0.282 ns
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
     - 2.440 ns
     - 2.440 ns
   * - Cell area after routing, final utilization
     - 886,340 um2, 54.6%
     - 887,017 um2, 54.6%
   * - Power, workload, typical corner
     - 82.88 mW
     - 82.90 mW
   * - Static IR drop, ideal supplies at TopMetal1
     - 0.055% VDD, 0.058% VSS
     - 0.055% VDD, 0.058% VSS
   * - DRC, main rules, and LVS
     - 0, pass
     - 0, pass
   * - DRC, the kit's extra rules
     - not run (release), 0 in run 10 on an earlier layout
     - not run (release), 0 in run 12 on this GDS
   * - Hand-off: signal pins, Liberty arcs per model
     - 158, 515 to 526
     - 159, 519 to 530
   * - Hand-off: largest model error, optimistic
     - 18.5 ps (read at the outside load alone)
     - 5.4 ps (setup of ``apb_paddr[4]``, func, slow corner)

The slow models' clock-to-output error that run 11 reported, 18.5 ps for ``apb_prdata[0]`` from scan_clk,
came from the Liberty check, not from the models. A model gives each output pin the capacitance of its net
inside the block and tables the arcs from that value up, and the chip's timer counts that capacitance into
the net that the pin drives. The check read the arcs at the outside load of 20 fF alone, 3.8 fF short. It now
reads them at the outside load plus the pin's capacitance, and stops if a table does not start there. The
same arc is then within 0.5 ps of flat timing. The two causes that we looked at first did not apply. A
model written from constraints with the driving cell was equal to the release model, and a fast model
written with both corners loaded differed only in its minimum periods. The views script is unchanged.

Not checked
-----------

DRC's density rules were not run, and IR drop feeds each rail at its TopMetal1 pins. The capture-mode static
crossings rest on the tester holding the APB and reset inputs. Mutants 9, 20, 26, 91 and 97 survive the
default draw, for the reasons in the verification note, and no mutant of the draws falls in the interrupt
logic, where hand-made faults stand in. The unit bench of u_apb in ``tests/unit/apb`` tests release 1.0's
RTL only.

===========================================
10 Closure rebuild and whole sign-off
===========================================

Run 10 is one ``make signoff SIGNOFF_ARGS=--record`` on the layout rebuilt from the RTL of commit 2e80fd0 and
the flow and constraints of commit a083db4. The rebuild carries the fixes of the implementation review
(design review, Implementation review) and two faults found on the way. The verdict was ``SIGNOFF PASS``,
29 checks passed and frozen, rebuilt, levels, faults and record had nothing to judge (record wrote the new
figures to ``runs/signoff.csv``). Every own check passed, and ``make own-checks-bad`` showed each of them
failing on its bad input, the new scan_en check included. The sign-off took 34 minutes, 30 of them in DRC.
The verdict lines and the own checks' figures are in ``10_signoff_excerpt.txt``.

Causes and fixes
----------------

- The sym_clk tree had 13 buffer levels below its controller, several of them single-fanout repeaters on
  Metal2 and Metal3. The trees are now estimated and routed on Metal4 and Metal5 with 600 um allowed between
  tree cells. The tree builder's estimate fell from 2.23 to 2.62 ns to 1.62 to 1.97 ns on the first trial.
- scan_en was constant in every mode, and repair had sized its tree down to buf_1 cells and inverter chains
  (10.9 ns to the last pin on the layout of run 08, measured afterwards). Keeping the tree as built left an
  and2_1, shared by two controllers, at 4.85 ns. The flow now times scan_en in a mode of its own against the
  5.0 ns shift budget with 0.5 ns of uncertainty.
- The pclk side of the sym and rx handshakes now leaves reset through its own reset synchronizers, which
  turns the crossings of scheme ``other`` into scheme ``reset``.
- The scan ports have budgets in shift against the mean scan_clk arrival. The first edit of ``shift.sdc``
  dropped the 7.0 ns bounds of the functional ports in shift, and the flow's endpoint check stopped global
  placement on the 48 unconstrained outputs until they were back.
- A u_tf register in the corridor between u_bank2 and u_bank3 got its clock only round the bank row
  (0.19 pF of leaf wire, 227 ps of slew at the typical corner against sign-off's 150). Rerouting that leaf
  with every layer open gave the same detour, so the corridors now carry no cells.
- The die had followed the synthesized area and moved by 1.9 um with the reset change. The outline of RTL
  freeze is now fixed in ``flow/settings.tcl``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08 and 09
     - Run 10
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup slack (slow corner, all modes)
     - +0.685 ns
     - +0.796 ns
   * - Hold slack (both corners)
     - +0.047 ns
     - +0.067 ns
   * - Largest insertion delay
     - 2.668 ns (sym tree, controller flops)
     - 2.191 ns (sym tree, func and capture)
   * - Largest skew
     - 0.500 ns (sym)
     - 0.463 ns (sym)
   * - scan_en arrival with setup, against 5.0 ns
     - 10.898 ns (measured afterwards)
     - 2.848 ns
   * - Scan ports in shift
     - not timed
     - setup 15.48 ns (scan_in[4], slow), hold 3.39 ns (scan_out[6], fast)
   * - Crossings of scheme ``other``
     - 116 flops, not verified
     - none
   * - Mutants, default draw
     - 26 of 30, 15 of 20
     - 27 of 30, 18 of 20
   * - Coverage, lines and branches
     - passed, not in CI
     - 98.6% and 97.0%, in CI
   * - Synthesized cells
     - 48,680
     - 48,547
   * - Cell area after routing
     - 883,067 um2
     - 879,309 um2
   * - Utilization, placed
     - 53.0%
     - 53.0%
   * - Die
     - 2,083.7 x 1,493.1 um
     - 2,083.7 x 1,493.1 um
   * - Wire length
     - 2.97 m
     - 2.87 m
   * - Power, workload, typical corner
     - 82.96 mW
     - 81.83 mW
   * - Static IR drop (ideal supplies at TopMetal1)
     - 0.06%
     - 0.055% VDD, 0.051% VSS
   * - DRC, LVS
     - 0, pass
     - 0, pass

Sign-off lines::

    PASS  clocks       24 of 24 items passed, 439 s
    PASS  crossings    14 of 14 items passed, 98 s
            note: listed with a reason, and not verified: static/apb_psel, static/sym_rst_n
    PASS  mutants      2 of 2 items passed, 832 s
    PASS  drc          3 of 3 items passed, 1826 s
            note: density was not checked
    SIGNOFF PASS dragonera_ec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Not checked
-----------

DRC's density rules were not run, and the SRAMs are black boxes to DRC. IR drop feeds each rail at its
TopMetal1 pins as ideal supplies. The static crossings of capture mode (APB and reset inputs) rest on the
tester holding them. Mutants 9, 20, 26, 91 and 97 survive the default draw; the verification note gives
the reason for each.

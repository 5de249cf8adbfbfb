================
11 Release 1.0
================

Run 11 is the release run of release 1.0. A clean clone of commit 4b801bf got an empty build folder (a link
to a new folder under /var/cache), and then ran::

    make signoff SIGNOFF_ARGS=--release
    make handoff

``make signoff`` built the layout from RTL to GDS and gave ``SIGNOFF PASS`` with the release bars: 30 checks
passed, record among them (18 of 18 figures within 2% of ``runs/signoff.csv``), and frozen, rebuilt, levels
and faults had nothing to judge. Every own check passed, and the command exited 0 after 24 minutes 14
seconds, flow included. ``make handoff`` then built the hand-off views in 19 minutes 20 seconds, and
its checks passed: nothing of the LEF lies in the keep-out or above TopMetal1, the supplies are on TopMetal1
and all 158 signal pins on their edges and layers, and each of the six Liberty models lies within 20 ps
(optimistic) and 50 ps (pessimistic) of flat timing on every arc. Each mode's self-contained SDC read back
within 8.1 ps of the committed constraints' worst slack. The verdict lines and the own checks' figures are in ``11_release_excerpt.txt``.

Layout
------

The layout differs from that of run 10 in two flow changes of commit 7dfc55d. The sym_clk pin, which lay
half outside the die, now stands inside it, and every input port that switches keeps a buffer: on the
first layout with the moved pin, buffer_ports had left pclk_rst_n out and sign-off's electrical check
failed on it. ``runs/signoff.csv`` was renewed for this layout by a sign-off run with ``--record`` on the
checks that carry recorded figures, all of which passed, before the release commit. The release run
rebuilt the same layout: its figures equal that record's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11 (release)
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, release bars
   * - Setup slack (slow corner, all modes)
     - +0.796 ns
     - +0.834 ns
   * - Hold slack (both corners)
     - +0.067 ns
     - +0.044 ns
   * - Largest insertion delay
     - 2.191 ns
     - 2.137 ns (sym tree, shift)
   * - Largest skew
     - 0.463 ns
     - 0.535 ns (sym)
   * - scan_en arrival with setup, against 5.0 ns
     - 2.848 ns
     - 2.440 ns
   * - Scan ports in shift
     - setup 15.48 ns, hold 3.39 ns
     - setup 15.46 ns (scan_in[7], slow), hold 3.27 ns (scan_out[6], fast)
   * - Mutants, default draw
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Cell area after routing
     - 879,309 um2
     - 886,340 um2
   * - Utilization, placed and final
     - 53.0%, 54.3%
     - 53.1%, 54.6%
   * - Power, workload, typical corner
     - 81.83 mW
     - 82.88 mW
   * - Static IR drop (ideal supplies at TopMetal1)
     - 0.055% VDD, 0.051% VSS
     - 0.055% VDD, 0.058% VSS
   * - DRC, LVS
     - 0, pass
     - 0, pass

Not checked
-----------

A release of over 10,000 cells leaves the kit's extra DRC rules out, so they last ran in run 10, on the
layout before the pin change. DRC's density rules were not run. IR drop feeds each rail at its TopMetal1
pins as ideal supplies. The capture-mode static crossings rest on the tester holding the APB and reset
inputs. Mutants 9, 20, 26, 91 and 97 survive the default draw, for the reasons in the verification note.

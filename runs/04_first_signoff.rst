==============================
04 First whole sign-off run
==============================

The flow took the commit 087d8bf from RTL to GDS in about five minutes on 8 threads: no router
violation and no antenna fault after detailed routing. The whole sign-off run on that layout then
took about an hour, most of it in DRC (1,721 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells (sign-off's count)
     - 52,181
   * - die, core (um2)
     - 3,103,300, 3,026,500
   * - cell area (um2)
     - 900,340
   * - setup, hold slack (ns)
     - 0.908, 0.055
   * - wire length (um)
     - 2,990,000
   * - power (mW)
     - 82.8

23 checks passed, among them slack in all three modes at both corners, clocks, electrical, routing,
grid, IR drop, DRC and LVS. These failed:

- ``structure`` found ``scan_out[0]`` driven twice. The scan stitching had given the port a new net
  but left the old net, which synthesis also used as the tie-low for the clock gates' test enables,
  under the port's name. A netlist written from the layout joins nets and ports by name, so the tie
  net and the chain merged. The same fault made ``equiv`` fail on 156 registers. The old net is now
  renamed before the port gets its own.
- ``structure`` also wanted the constant PREADY and 23 unread APB inputs listed; both are by design
  and now stand under ``[[allow]]``.
- ``crossings`` found 366 unlisted crossings in functional mode and 4,604 in capture.
- ``rtl`` found 1,128 registers whose next state differs from the RTL.

After the fix the layout was rebuilt and those checks run again::

  PASS  bench        17 of 17 items passed
  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  FAIL  crossings    7 of 9 items passed
  FAIL  rtl          5 of 6 items passed

The synchronizers, reset paths and handshake-qualified words that the first run drafted are now
listed; what remains of crossings and rtl stands in ``signoff/pending`` with its figures. The whole
run was not repeated, and ``--record`` has not been run.

====
Runs
====

Each run that decided something has a record here. Slacks are in ns at the slow corner for setup
and the fast corner for hold, over all three modes, and area is the cell area in um2 without the
SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
   * - `01 <01_floorplan_first_top.rst>`_ first top, SRAMs only
     - GDS
     - none
     - 0
     - none
     - 0
     - 0
     - 33,292
   * - `02 <02_first_full_placement.rst>`_ first full RTL
     - clock tree
     - 1.05
     - 0
     - 0.10
     - not routed
     - not routed
     - 964,825 (after the tree)

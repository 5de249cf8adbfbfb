===========================
18 Spare group place tables
===========================

Run 18 is three layouts of release 2.1, built from RTL with the spare groups in, each with a different rule
for the group place table. The groups are kept, fixed and held in every one, so the runs decided only where
the groups stand and how many there are. Each layout was built with ``make final gds`` and judged by the own
spare check at placement (``make check-spares-placed``) and on the final layout. The first was also taken
through a whole sign-off.

First table: release 2.0's register places
------------------------------------------

The first table (commit 38b5e2e) covered the registers of release 2.0's placed layout with 67 groups (56 sym,
4 rx, 7 pclk), each register within 175 um of a group on its clock, leaving 25 um for placement to move it.
All 2,144 spare cells stood at their table places from the floorplan to the final DEF, the layout routed with
no DRC violation and no antenna violation, and global routing found 1,678 gcell edges over their adjusted
capacity by 4,844 tracks, all with free tracks (release 2.0: 1,565 edges, 4,358 tracks). The whole sign-off
of that layout passed 28 checks. Structure reported no spare cell, so no ``[[allow]]`` entry was needed.
Coverage failed on its exclusion of the spare module, which matched no point, since a module of kit-cell
instances has none; the exclusion was removed. The record failed because release 2.1 moves the main figures
(power 54.645 mW against 52.721 mW, 48,067 synthesized cells, wire length 3.077e+06 um).

The spare check then found 68 of 6,290 registers out of reach: 38 in ``u_tf.g_unit[0]``'s butterfly, 15 in
the bin datapath, 11 in ``u_dec.high_sum`` and 4 of u_apb's pclk synchronizers, up to 377 um from a group on
their clock. Between release 2.0's placement and this one the same registers moved by a median of 193 um
(90th percentile 656 um). Placement of a netlist this size does not repeat the places of another netlist, so
a table that follows one layout's registers cannot hold for the next.

Second table: margins round release 2.0's registers
---------------------------------------------------

The second table reached every row point within a margin of release 2.0's registers of each domain (the whole
core for sym, 150 um for rx, 250 um for pclk) at 185 um: 78 groups (59 sym, 4 rx, 15 pclk). At placement 16
registers were out of reach. Four sym registers of u_seq stood by a macro edge, where no row point had been
sampled, at up to 213 um. Eleven of u_apb's pclk registers were up to 252 um away, because u_apb as a whole had
moved from (1,403, 1,162) in release 2.0 to (1,573, 1,124), and only two pclk groups were within 200 um of its
registers' middle.

Third table: regions
--------------------

The third table (commit d137055) is generated from release 2.0's layout by regions rather than register
places:

- sym registers can stand anywhere, so the sym groups reach every point of every row, sampled every 20 um,
- rx registers stay by the rx pins and the sample queues (both tables above kept every one in reach), so the
  rx groups reach the rows within 150 um of release 2.0's rx registers,
- the pclk registers are drawn to a region: the floorplan draws u_apb and the three pclk reset synchronizers
  into a box of 240 um centred where release 2.0 placed u_apb's registers, and u_pclk_tm stays in its own
  region, so the pclk groups reach those two boxes.

Row points in narrow gaps, such as the 29 um of rows between u_usq's and u_adcq's halos, have no place for a
40.32 um block within the aim and take the 200 um target instead. The table has 70 groups (61 sym, 5 rx,
4 pclk), three of the pclk groups within 200 um of u_apb's registers. Two faults of the region were found
and fixed before the layout that counts: the scan swap replaces the flops, and a replaced flop left its
group, so the region was first made before the swap and drew nothing; and u_apb holds the rx and sym
toggles of its event synchronizers, which belong beside their sources and are left out of the region.

.. list-table::
   :header-rows: 1

   * - Table
     - Groups (sym, rx, pclk)
     - Out of reach at placement
     - Setup after the ECO round
     - Global route over capacity
   * - release 2.0's registers, 175 um
     - 67 (56, 4, 7)
     - 68 (final layout)
     - +0.77 ns
     - 1,678 edges, 4,844 tracks
   * - margins, 185 um
     - 78 (59, 4, 15)
     - 16
     - +0.63 ns
     - 1,366 edges, 4,969 tracks
   * - regions, 185 um
     - 70 (61, 5, 4)
     - 0
     - +0.59 ns
     - 940 edges, 3,054 tracks

Setup is the flow's own figure at the slow corner after its ECO round, and global routing counts gcell edges
over their adjusted capacity before repair, all with free tracks. Release 2.0's layout read +0.90 ns and
1,565 edges with 4,358 tracks on the same measures. The third layout is the one taken on to sign-off in
run 19.

The groups are 70 where the plan expected 50 to 70, and their 2,240 cells take 28,504 um2, 3.1% of the cell
area (run 19), against the plan's estimate of about 2%. A group of the plan's mix is 407 um2, of which the two scan
flops are 127 um2 and the eight tie cells 58 um2. Reaching every row point of the core from a sym group is
what sets the count; fewer groups would leave registers out of reach in a later placement.

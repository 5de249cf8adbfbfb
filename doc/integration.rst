Integration notes
=================

dragonera_ec is placed as one hard block, four times on the chip, one instance per wire pair. It is a
rectangle of 2,083.68 x 1,493.10 um whose north-east corner is a 160 x 160 um keep-out, where the chip places
its process monitor beside the line driver. The block routes its signals on Metal2 to Metal5 and its clock
trees on Metal4 and Metal5, takes its supplies on TopMetal1 straps and leaves TopMetal2 to the chip.

This note describes release 4.0 in its released outline, which is release 3.1's layout, and the compact
outline that release 4.0 adds (Compact outline, below). Release 4.1 adds the block's fill and the kit's
density rules on both outlines (Fill and density) and the chip's TopMetal2 feed that the block assumes
(Supplies and power grid). It also mends the block start, CLEAR and the overrun event after resets, the pclk
logic's reset crossings, a sample at the 12-cycle spacing limit and the overrun crossing, so both outlines
were laid out again from RTL with the same outline, keep-out, SRAM places and pins (run 38). Where a figure
of this note names an earlier run, it was measured on release 4.0's layouts and was not taken again; the
sign-off figures of release 4.1's layouts are in the README. Release 3.1 is release 2.1's RTL, with its clock
gates and spare cells, laid out again in release 3.0 to close at 132 MHz, and the one layout is signed off at
two speed grades. Release 3.1 corrected only the testbench, so its views are release 3.0's. Release 2.0 recovered power
by clock gating and has the function of release 1.1 at its ports in every cycle, and releases 2.1 and 3.0
keep that function. The outline, the keep-out, the SRAMs' places and every pin are those of release 1.1, so
the LEF differs from release 1.1's only inside the block. Figures marked run 22 were measured on release
3.0's layout by sign-off at both grades and by our own checks. Figures marked run 19 are release 2.1's and
were not measured again on release 3.0's layout, run 16 marks release 2.0's and run 13 release 1.1's.

Speed grades
------------

The same block runs at either grade, and the chip chooses the grade by the clocks that it gives. The block has
no pin or register for it. Every ratio of the design is fixed (four symbols a sym_clk cycle, 80:1 to the
upstream grid, 16 rx_clk cycles a sample, 1,280 sym_clk cycles a block), so the link, the upstream grid and
the block rate all scale with sym_clk. Latency stays 96 samples and a block's passes take 1,026 cycles at
both grades.

.. table:: Clocks and constraints per grade

   ==============================================  ===========================  ===============================
   Figure                                          Standard grade               Fast grade
   ==============================================  ===========================  ===============================
   sym_clk                                         8.333 ns (120 MHz)           7.576 ns (132 MHz)
   rx_clk                                          10.416 ns (96 MHz)           9.470 ns (105.6 MHz)
   pclk, scan_clk                                  20 ns, 40 ns                 20 ns, 40 ns
   Symbol rate, upstream grid                      480 MBd, 6 MS/s              528 MBd, 6.6 MS/s
   Latency of 96 samples                           16.0 us                      14.5 us
   Bound on crossings, resets and untimed ports    7.0 ns                       6.3 ns
   Constraints of a mode                           ``constraints/MODE.sdc``     ``constraints/fast/MODE.sdc``
   Sign-off configuration                          ``dragonera_ec.toml``        ``dragonera_ec_fast.toml``
   ==============================================  ===========================  ===============================

The port budgets of the interface document (Ports and APB) hold unchanged at both grades, and so do the
clock uncertainties (250 ps on sym_clk, 310 ps on rx_clk, 50 ps hold). The PLL's and the interpolator's
jitter do not shrink with the period, nor do the chip's launch flops and wires outside the block. At 132 MHz
the chip therefore keeps the external budgets that it has at 120 MHz, and the shorter cycle comes out of
the block's own share. The 6.3 ns bound concerns paths inside the block and asks nothing of the chip.

The fast grade's constraints are the standard ones with one variable, ``speed_grade``, set to ``fast`` before
each mode's file is read. It sets the functional periods and every ``set_max_delay`` bound, and nothing else
differs. The layout was closed against the fast grade, so the standard grade holds with more margin:

.. table:: Worst slack per mode at each grade (run 22, sign-off, ns)

   ===========================  ========  ========  ======  ====================================================
   Check                        Standard  Fast      Corner  Worst path
   ===========================  ========  ========  ======  ====================================================
   Setup, func and capture      +1.090    +0.333    slow    u_tf butterfly, ``s2_k1_low`` to ``s3_p_im``
   Hold, func and capture       +0.055    +0.055    fast    scan connection from ``u_ups.issue_index`` into u_seq
   Setup, shift                 +2.651    +1.951    slow    ``apb_psel`` to ``u_apb.prdata_q``, under the bound
   Hold, shift                  +0.055    +0.055    fast    as in func
   ===========================  ========  ========  ======  ====================================================

In shift the worst setup path is one that the bound limits, so it moves by the bound's 0.7 ns between the
grades. The coefficient read from u_coef into u_bin's capture registers, the slowest SRAM read of the block,
has +0.371 ns at the fast grade and +1.128 ns at the standard grade (our coefficient read check, run 22).

In capture each controller releases its two pulses at the functional period of the clocks that the tester
gives, so at-speed test at the fast grade runs at 7.576 and 9.470 ns. The test-control note gives the
tester's clocks and sequence for both grades.

Outline
-------

Coordinates are in um from the south-west corner of the die, which is the block's origin.

.. table:: Outline (final DEF, every release)

   ===========  ====================  ====================  ===================
   Area         From                  To                    Size
   ===========  ====================  ====================  ===================
   Die          (0, 0)                (2,083.68, 1,493.10)  2,083.68 x 1,493.10
   Core (rows)  (10.08, 11.34)        (2,073.60, 1,481.76)  2,063.52 x 1,470.42
   Keep-out     (1,923.68, 1,333.10)  (2,083.68, 1,493.10)  160.00 x 160.00
   ===========  ====================  ====================  ===================

The keep-out holds no cell, row, wire or strap. The DEF gives it a placement blockage and an obstruction on
every metal and via layer, TopMetal2 included. Rows stop at least 12 um short of it (the nearest ends
13.88 um below it), and the nearest SRAM, u_coef, ends 20.32 um to its west. No pin lies on the north edge
east of x = 1,923.68 or on the east edge north of y = 1,333.10, and the four TopMetal1 straps below the
keep-out end at y = 1,331.46. The DEF's two other placement blockages, 60 um wide at x = 712.91 to 772.91,
keep the corridors between the SRAM banks free of cells and concern only the block.

The hand-off LEF obstructs Metal1 to TopMetal1 over the die less the keep-out and less the pins. The keep-out is
therefore free on every layer, and TopMetal2 is free over the whole block. The abstract that the router writes
for the views step obstructs the whole die up to TopMetal2, keep-out included, and must not be used at the chip.

Signal pins
-----------

Pins are on Metal3 on the west and east edges and on Metal2 on the north and south edges. Each is 0.2 um wide
along the edge and 0.72 um deep. ``sym_clk`` is 0.3 by 0.6 um, centred along the south edge and wholly inside
the outline (y = 0 to 0.6 um) in the DEF and in the hand-off LEF. Positions are the pin centres along the edge,
x on the north and south edges and y on the west and east edges, read from the final DEF. The floorplan
places every pin from a table of release 1.1's final DEF (``flow/pins_release_1_1.csv``), and the hand-off's
LEF check compares each pin's layer and rectangle with that table (run 19: 159 of 159).

.. table:: Signal pins by edge (runs 13 and 16)

   =====  ==========================================================  ============  ======  ====================
   Edge   Ports                                                       Direction     Layer   Position (um)
   =====  ==========================================================  ============  ======  ====================
   west   ``tx_sym[15:0]``, ``tx_valid``                              in            Metal3  232.80 to 349.92
   east   ``adc_data[11:0]``                                          in            Metal3  168.48 to 181.92
   east   ``us_data[13:0]``, ``us_valid``                             out           Metal3  179.04 to 193.44
   east   ``adc_valid``                                               in            Metal3  203.04
   east   ``rx_clk``                                                  in            Metal3  268.32
   north  ``apb_pwdata[31:16]``                                       in, not read  Metal2  447.30 to 459.90
   north  ``apb_pstrb[3:2]``, ``apb_pprot[2:0]``, ``apb_paddr[1:0]``  in, not read  Metal2  460.74 to 465.78
   north  ``pclk``                                                    in            Metal2  976.50
   north  ``apb_pready``, ``apb_prdata[31:0]``, ``apb_pslverr``       out           Metal2  1,033.62 to 1,093.26
   north  ``pclk_rst_n``                                              in            Metal2  1,034.46
   north  ``apb_paddr[11:2]``, ``apb_pstrb[1:0]``                     in            Metal2  1,049.58 to 1,073.94
   north  ``apb_psel``, ``apb_penable``, ``apb_pwrite``               in            Metal2  1,058.82 to 1,063.02
   north  ``apb_pwdata[15:0]``                                        in            Metal2  1,080.66 to 1,098.30
   north  ``apb_irq``                                                 out           Metal2  1,099.14
   south  ``scan_in[4:0]``                                            in            Metal2  456.54 to 459.90
   south  ``scan_out[7:0]``                                           out           Metal2  885.78 to 891.66
   south  ``scan_en``                                                 in            Metal2  1,015.14
   south  ``sym_clk``                                                 in            Metal2  1,041.84 (middle)
   south  ``sym_rst_n``                                               in            Metal2  1,134.42
   south  ``scan_in[7:5]``                                            in            Metal2  1,147.02 to 1,148.70
   south  ``test_mode``, ``scan_clk``, ``rx_rst_n``                   in            Metal2  1,151.22 to 1,152.90
   =====  ==========================================================  ============  ======  ====================

The APB inputs that the block does not read sit together at the west end of the APB stretch, and the chip
may drive or tie them. Neighbouring pins are 0.84 um apart on Metal2 and at least 0.96 um apart on Metal3. The
groups on the north edge interleave, as do ``adc_data`` and ``us_data`` on the east edge, and the bits of a bus
are not always in order along an edge. The last south group is in the order given. ``apb_irq`` came with
release 1.1 and lies 0.84 um east of the last ``apb_pwdata`` pin, 5.88 um from the nearest other APB output.

Supplies and power grid
-----------------------

The block has two supply nets, VDD and VSS. The SRAMs' periphery and array supplies both join VDD inside the
block. The supply pins are the TopMetal1 straps themselves.

.. table:: Power grid (flow settings, run 11)

   =========  ==============  ==========  ================================  ======================================================
   Layer      Direction       Width (um)  Pitch (um)                        Use
   =========  ==============  ==========  ================================  ======================================================
   Metal1     east to west    0.44        3.78 (rows)                       rails along every row
   Metal5     east to west    2.0         20 per net, VDD and VSS 10 apart  over the SRAMs only, down to their Metal4 supply bands
   TopMetal1  north to south  4.0         80 per net, VDD and VSS 40 apart  straps over the core height, the supply pins
   TopMetal2  none                                                          left to the chip
   =========  ==============  ==========  ================================  ======================================================

The TopMetal1 straps run from y = 11.12 to 1,481.98 (some reach 0.41 um further at one end), with VSS centred
at x = 30.08 + 80 k and VDD at x = 70.08 + 80 k (k = 0 to 25). VDD also has three short pieces in the gaps
between SRAMs, so the LEF has 29 VDD and 26 VSS pin shapes. There is no ring. At the workload's power (below)
each instance draws about 45 mA on average from 1.20 V at the standard grade and about 50 mA at the fast grade.

The block assumes that the chip feeds it from TopMetal2 stripes that run east to west across the straps, with
a TopVia2 array wherever a stripe crosses a strap of its own net. Sign-off feeds each net at these crossings
(IR drop, below), so a chip grid that differs from the one below must be checked again.

.. table:: Chip feed assumed by the block

   ==============  ==========================================  ===================================================
   Item            Assumed                                     Reason
   ==============  ==========================================  ===================================================
   Layer           TopMetal2, east to west                     across the TopMetal1 straps, and TopMetal2's
                                                               preferred direction
   Width           12 um                                       under the 35 um from which Slt.i asks for slits,
                                                               and room for six rows of cuts
   Pitch           80 um per net, VDD and VSS alternating      28 um of space, over TM2.b (2 um) and TM2.bR
                   40 um apart                                 (5 um beside a line wider than 5 um)
   Offsets         VSS centred at y = 30 + 80 k um, VDD at     every strap meets a stripe of its net every
                   y = 70 + 80 k um, from the die's south      80 um, and the lowest arrays fit above the
                   edge                                        straps' south ends at y = 11.12 um
   Keep-out        a stripe that comes within 5 um of the      TM2.bR towards the chip's own TopMetal2 in the
                   keep-out stops 5 um short of its west edge  keep-out
   Density         30% of the block                            within TM2.c and TM2.d (25 to 70%)
   Via array       2 x 6 TopVia2 cuts of 0.9 um at a 1.96 um   TV2.a and TV2.b. The 4 um strap less TV2.c's
                   pitch (2.86 x 10.70 um), centred on the     0.5 um on each side leaves 3.0 um, which holds
                   crossing                                    two cuts but not three. The 12 um stripe less
                                                               TV2.d's 0.5 um holds six.
   ==============  ==========================================  ===================================================

The arrays leave 0.57 um of TopMetal1 on each side across the strap and 0.65 um of TopMetal2 on each side across
the stripe. An array is drawn only where it fits whole on the strap. The four straps under the keep-out end south of it, so
only the stripes south of the keep-out reach them. ``scripts/feed_sources.py`` finds the crossings in the final
DEF, checks the stripes against the kit's rule values and writes the feed points for sign-off
(``make feed-sources``, once for each outline).

.. table:: Crossings of the assumed feed (final DEF of each outline)

   ========  ============================  ============================  ==============================
   Outline   VDD                           VSS                           Stripes cut at the keep-out
   ========  ============================  ============================  ==============================
   released  470 arrays on 29 pin shapes   490 arrays on 26 pin shapes   y = 1,350 to 1,470 um, at x =
                                                                         1,918.68 um
   compact   371 arrays on 26 pin shapes   389 arrays on 24 pin shapes   y = 1,190 to 1,310 um, at x =
                                                                         1,705.56 um
   ========  ============================  ============================  ==============================

IR drop
-------

The specification allows a static drop of 3% per rail. Sign-off's static analysis holds each rail at 1.20 V
at its feed points and draws the power of the grade's workload window (below). It ran with three feeds:

- all straps: every TopMetal1 pin shape is an ideal supply along its whole length, as up to release 4.0,
- crossings: a 4 x 4 um square of the strap at the centre of each TopVia2 array of the assumed feed (above),
  shorter than the array, so the figure errs high. The four release configurations include these points (``signoff/dragonera_ec.feed.toml`` and
  ``signoff/dragonera_ec_compact.feed.toml``),
- bound: each strap fed only at its north end, and the four straps under the keep-out, which it cuts off from
  the north edge, at their south end. This is what a chip would give that brings the supply to one edge and
  draws no stripe over the block. The short VDD pieces between the SRAMs (and the compact outline's VSS
  piece) are then fed only through the lower layers. The bound ran at the fast grade only
  (``signoff/dragonera_ec_fast_edge.toml`` and ``signoff/dragonera_ec_compact_fast_edge.toml``, with
  ``--only power,ir``).

.. table:: Static IR drop in the block for each feed

   ========  ==========  ====  ====================  ====================  ======
   Outline   Feed        Rail  Standard grade        Fast grade            Run
   ========  ==========  ====  ====================  ====================  ======
   released  all straps  VDD   0.606 mV, 0.051%      0.666 mV, 0.056%      22
   released  all straps  VSS   0.705 mV, 0.059%      0.776 mV, 0.065%      22
   released  crossings   VDD   0.619 mV, 0.052%      0.681 mV, 0.057%      32
   released  crossings   VSS   0.705 mV, 0.059%      0.776 mV, 0.065%      32
   released  bound       VDD   not run               8.62 mV, 0.718%       32
   released  bound       VSS   not run               8.40 mV, 0.700%       32
   compact   all straps  VDD   0.893 mV, 0.074%      0.983 mV, 0.082%      28
   compact   all straps  VSS   0.651 mV, 0.054%      0.713 mV, 0.059%      28
   compact   crossings   VDD   0.905 mV, 0.075%      0.995 mV, 0.083%      32
   compact   crossings   VSS   0.652 mV, 0.054%      0.714 mV, 0.060%      32
   compact   bound       VDD   not run               8.45 mV, 0.704%       32
   compact   bound       VSS   not run               7.71 mV, 0.642%       32
   ========  ==========  ====  ====================  ====================  ======

With the crossings the drop rises by at most 0.015 mV over the all-straps feed, since the arrays are 80 um
apart along each strap and nearly all of the drop lies in the layers below TopMetal1. The worst VDD drop of
the released outline sits at a root buffer of the sym_clk tree near the die's centre, (1,015, 666) um, and its
worst VSS drop south of the transform channel at about (960, 351) um. On the compact outline the worst VDD drop
is at an input buffer on the west edge, (11, 302) um. The bound moves the worst drop of both rails to the
south-west of the die, far from the straps' north ends.

These figures are the block's own drop, from its feed points to its cells. Drops in a hierarchy add, so the
chip's drop from its supply to the feed points, the TopMetal2 stripes and the TopVia2 arrays included, comes on
top, and the two together must stay within 3%. With the assumed feed the block takes under 0.09% of each rail,
which leaves the chip about 2.9% (35 mV at 1.20 V). A chip that feeds the straps at one edge alone leaves
itself 2.28% (27.38 mV) on the released outline and 2.30% (27.55 mV) on the compact one, at the fast grade.

Release 2.1 dropped 0.054% and 0.040% with the all-straps feed (run 19), release 2.0 0.067% and 0.116% (run 16)
and release 1.1 0.055% and 0.058% (run 13).

Clocks
------

Each clock port drives one controller at the root of its tree. The table gives the insertion delay from the
clock port to every sink, registers and SRAM clock pins, and the skew between them. It comes from our clock
check at the slow corner (1.08 V, 125 C), rising edge, with extracted wires, the 5% late derate and a
``sg13g2_buf_4`` driving the port. The specification allows at most 2.7 ns and 0.6 ns. The figures are the
same with either grade's constraints, since the grades differ only in periods and bounds.

.. table:: Insertion delay and skew per mode (run 22, slow corner)

   =======  ==========  ======================  =====  ========  ========  =========
   Mode     Clock port  Sinks                   Count  Min (ns)  Max (ns)  Skew (ns)
   =======  ==========  ======================  =====  ========  ========  =========
   func     sym_clk     sym tree                6,029  1.980     2.394     0.415
   func     rx_clk      rx tree                 103    0.948     1.131     0.183
   func     pclk        pclk tree               303    1.235     1.298     0.063
   shift    scan_clk    sym tree                6,022  1.949     2.364     0.415
   shift    scan_clk    rx tree                 96     2.059     2.242     0.183
   shift    scan_clk    pclk tree               301    2.303     2.343     0.040
   shift    sym_clk     u_occ_sym's own flops   7      2.257     2.259     0.002
   shift    rx_clk      u_occ_rx's own flops    7      1.099     1.102     0.003
   shift    pclk        u_pclk_tm's own flops   2      1.235     1.235     0.000
   capture  sym_clk     sym tree                6,029  1.980     2.394     0.415
   capture  rx_clk      rx tree                 103    0.948     1.131     0.183
   capture  scan_clk    pclk tree               301    2.303     2.343     0.040
   capture  pclk        u_pclk_tm's own flops   2      1.235     1.235     0.000
   =======  ==========  ======================  =====  ========  ========  =========

The func rows and the capture rows of sym_clk and rx_clk include the controllers' own flops (seven in
u_occ_sym and in u_occ_rx, two in u_pclk_tm), which run on the port's clock ahead of the gates. The sym
tree's sinks include the 121 clock gates' registers: each gate is a stage of its controller's tree, with a
subtree behind it, and the tree builder balances the gated branches against the free ones (specification,
Power). The gates add about one stage, so the sym tree's insertion rose from 2.120 ns in release 1.1 (run 13)
to 2.517 ns in release 2.0 (run 16), and its skew fell from 0.535 to 0.427 ns under the tree's tighter
bound. The spare flops are ordinary sinks of their domain's tree, ahead of every gate: 122 on the sym tree,
10 on the rx tree and 8 on the pclk tree. With them release 2.1's sym tree read 2.490 ns and 0.384 ns (run
19), and release 3.0's reads 2.394 ns and 0.415 ns.

The timing models carry the same paths at both corners, without the derate, as minimum and maximum clock
tree paths against the port's transition. In func at the fast corner, rising edge and zero input transition
they are 0.82 to 1.04 ns for sym_clk, 0.33 to 0.43 ns for rx_clk and 0.41 to 0.43 ns for pclk (run 19). The
chip balances its trees to the clock ports against these figures. sym_clk, rx_clk and pclk are asynchronous
to each other inside the block, and the chip needs no relation between them.

Resets
------

``sym_rst_n``, ``rx_rst_n`` and ``pclk_rst_n`` are active low. Each asserts its domain at once and is released
by a two-flop synchronizer on the domain's tree clock. The block bounds every reset port at the grade's
bound (Speed grades) to its registers and checks no hold, so the chip needs no timing relation between a reset edge and a clock.

- Every reset port must stay low for at least 80 ns (four pclk cycles) while the three functional clocks run,
  because the other domains see each reset through two flops of their own clock.
- The order is free. Each reset may be asserted and released alone, at any time, or together with the others.
- After ``rx_rst_n`` rises, the first ADC sample taken is the one whose ``adc_valid`` is high at the third
  rising edge of rx_clk (the fourth if the release meets the first edge).
- After ``pclk_rst_n`` rises, the first APB transfer served is the one whose setup phase ends on the third or
  fourth rising edge of pclk. Earlier transfers get ``apb_pslverr`` and have no effect.
- ``pclk_rst_n`` also clears IRQ_EN and the ``apb_irq`` register. ``sym_rst_n`` and ``rx_rst_n`` leave both as
  they are, so an enabled flag keeps ``apb_irq`` high through them.
- After ``sym_rst_n`` rises, the sym side initialises its memories. Its initialisation-done flag rises on the
  272nd rising sym_clk edge after the port rises, counting the two edges of the reset synchronizer, and
  STATUS.INIT_DONE follows two to three pclk cycles later. Until then a coefficient readback is refused and
  ``us_data`` gives 0 with an underrun counted.

In test mode the synchronizers are bypassed, and the tester holds the reset ports high while ``scan_en`` is
low (test-control note, Test ports). Every register keeps shifted data when test mode ends, and the SRAMs keep
what the captures wrote. The test exit sequence therefore ends with ``sym_rst_n``, ``rx_rst_n`` and
``pclk_rst_n`` each low for at least 80 ns with the functional clocks running, and the chip must ignore
``apb_irq`` from the rise of ``test_mode`` until those resets have ended (test-control note, Entering and
leaving test mode).

Power
-----

Each grade's power comes from sign-off's power check at the typical corner (1.20 V, 25 C) in func mode, with
the activity of the testbench's workload run (continuous traffic at two partitions) at that grade's periods.
It is taken over the run's steady-state window, from the first block after initialisation to the end of the
run: 11,306 to 278,413 ns at the standard grade and 10,293 to 253,153 ns at the fast grade, which are the
same block boundaries. On release 3.0's layout (run 22) the block draws 54.46 mW at the standard grade
(43.51 mW internal, 10.94 mW switching, 0.014 mW leakage) and 59.78 mW at the fast grade (47.75, 12.01 and
0.014 mW). The goals are at most 63.08 mW and 69.39 mW, the standard grade's goal scaled by 132/120 for the
same energy a block. The energy over the window is 14.55 uJ and 14.52 uJ, so a block costs the same at both grades and
power follows the clock. The activity comes from a simulation without cell delays, so glitch power is left
out.

.. table:: Power by class, mW

   ==========  ===========  ===========  ===========  =====================  =====================
   Class       Release 1.1  Release 2.0  Release 2.1  Release 3.0, standard  Release 3.0, fast
   ==========  ===========  ===========  ===========  =====================  =====================
   Registers   36.39        16.32        16.92        16.87                  18.50
   Clock tree  19.89        12.41        13.48        13.53                  14.83
   SRAMs       17.42        17.32        17.32        17.33                  19.06
   Logic       10.41        6.67         6.59         6.73                   7.40
   Total       84.11        52.72        54.31        54.46                  59.78
   Run         14           16           19           22                     22
   ==========  ===========  ===========  ===========  =====================  =====================

Release 3.0 draws 0.15 mW more than release 2.1 at the standard grade, nearly all in logic, where synthesis
for the shorter period gave 707 more cells. The split by unit was last measured on release 2.1, at the
standard grade (run 19). There the spare groups drew 0.72 mW, nearly all in their flops' clock pins, since
their inputs never change.

.. table:: Power by unit at the standard grade, release 1.1 (run 14), release 2.0 (run 16) and release 2.1 (run 19), mW

   ==========================  ===========  ===========  ===========
   Unit                        Release 1.1  Release 2.0  Release 2.1
   ==========================  ===========  ===========  ===========
   ``u_bin``                   29.16        8.53         8.48
   ``u_tf``                    22.21        16.22        15.97
   ``u_dec``                   5.41         4.84         4.79
   ``u_seq``                   3.98         1.22         1.14
   ``u_ups``, ``u_ups_rx``     3.41         1.91         1.77
   Spare groups                                          0.72
   Transform banks (four)      14.69        14.65        14.65
   Other SRAMs (five)          3.23         3.18         3.17
   Total                       84.11        52.72        54.31
   ==========================  ===========  ===========  ===========

121 clock gates, each the library's integrated gate ``sg13g2_slgcp_1``, hold 5,288 of the 6,279 registers
while their units have nothing to load. Every gate's test enable is on the ``scan_en`` network, so shift clocks
every register, and in capture the gates follow their functional enables. The gates' latches are not on the
chains. The chip needs to do nothing for the gates beyond the test sequence of the test-control note.

Spare cells
-----------

Releases 2.1 and 3.0 carry 70 groups of spare cells, so that a later fix of the function can be made in
metal alone once the base layers are on masks. Each group is one instance of ``ec_spare_group`` at the top level,
named ``u_spare_<domain>_<number>``, with 32 kit cells in a fixed block of 40.32 x 11.34 um (three rows):

.. list-table:: Cells of one spare group
   :header-rows: 1

   * - Cells
     - Count
     - Instances
   * - ``sg13g2_sdfrbpq_1``, the scan flop that the design uses
     - 2
     - ``u_flop0``, ``u_flop1``
   * - ``inv_1``, ``nand2_1``, ``nor2_1``, ``and2_1``, ``nor2b_1``
     - 2 each
     - ``u_inv0``, ``u_inv1``, ``u_nand2_0``, ``u_nand2_1`` and so on
   * - ``or2_1``, ``and4_1``, ``nor3_1``, ``nor4_1``, ``a21oi_1``, ``a21o_1``, ``o21ai_1``, ``a22oi_1``,
       ``mux2_1``, ``xor2_1``
     - 1 each
     - ``u_or2``, ``u_and4``, ``u_nor3`` and so on
   * - ``buf_2``, ``dlygate4sd3_1`` (a delay cell, for a hold fix)
     - 1 each
     - ``u_buf``, ``u_delay``
   * - ``tielo``, ``tiehi``
     - 7 and 1
     - ``u_tie_low0`` to ``u_tie_low6``, ``u_tie_high``

Every input is tied by the group's own tie cells, at most eight pins a tie, and every output is open. The
flops are on their domain's clock behind its controller and ahead of every clock gate (61 sym groups on
``sym_clk``, 5 rx groups on ``rx_clk``, 4 pclk groups on ``pclk``), with D tied low and the reset tied
inactive. Their SCE is on ``scan_en`` and they are on their domain's chains, so a spare flop that a change
takes into use stays scanned. The groups stand at the places of ``flow/spare_groups.csv``, which
``scripts/spare_table.py`` generates from release 2.0's placed layout (``make spare-table``): the sym groups
reach every row of the core within 200 um (Manhattan), the rx groups the rows round the rx logic, and the pclk
groups the region into which the floorplan draws u_apb and the pclk reset synchronizers. Three pclk groups
stand within 200 um of u_apb's registers. No group stands in an SRAM's halo, in a bank corridor or within
30 um of an SRAM's pin edge. The groups take 28,504 um2, 3.1% of the cell area, and draw 0.72 mW (run 19),
nearly all in their flops' clock pins.

A metal-only change uses them by a list of pin connections: spare input pins joined to existing or new nets,
existing load pins moved to the new drivers, and every pin that the change cuts tied again to its group's
ties. It adds, moves, resizes and removes no cell, fill and antenna diodes included, so the base layers stay
as released. The change is also written into a copy of the RTL on the spare instances that it uses, under
their names, so that the equivalence checks pair every register of the changed layout. A new register is a
spare flop, whose reset pin is then moved from its tie to the domain's reset net. A change that needs a hold
fix uses the group's delay cell.

The project's metal-only ECO stage (``flow/eco_metal.tcl``) makes such a change on a copy of the release's
routed database. It reads the change as rows of ``change, INSTANCE/PIN, net``: ``connect`` joins a spare
input to a net, ``drive`` puts a spare output on a new net, ``move`` takes an existing load pin to another
net, and ``tie`` ties a pin low or high. A port signal or a reset is taken from its nearest buffered copy with
room for another load. The stage refuses a list that changes any other input of a cell that is not a spare,
gives a tie or a net more than eight loads, or leaves a spare input open. It removes the wires of the changed
nets only, routes them again incrementally, repairs antennas by metal jumpers only, compares every cell's
master, place and orientation with the start, and writes the layout and the views as the release flow does.
Its sign-off configuration freezes the base layers, the pins and the outline against the release's final
DEF, with goals of no cell added and none moved, and compares the ECO netlist with the resynthesized copy of
the RTL. A trial of release 1.1's size, a register at 0x044 with three scratch bits and a synchronized
sym-domain flag, took 24 spare cells by u_apb, a sym flop, an OR2 and five buffers, rerouted 95 nets and changed no
cell (run 20). That trial is not part of any release. On release 3.0's layout the same change list routed 87
nets again and changed no cell (run 24). There the trial is signed off by its configuration (SIGNOFF PASS)
and by a fast twin of it (``signoff/dragonera_ec_trial_fast.toml``), so that a metal-only fix is held to the
fast grade's limits as well. With release 3.1's testbench both give SIGNOFF PASS on that layout (run 27),
and the worst hold is +0.043 ns into the TX_SEEN flop at the fast corner.

Hand-off views
--------------

``make handoff`` gathers the views of the final layout in one folder:

.. table:: Hand-off views

   ====================================  ================================================================
   File                                  Content
   ====================================  ================================================================
   ``dragonera_ec.gds``                  layout, with the cells' and SRAMs' layouts merged
   ``dragonera_ec.lef``                  abstract, with obstructions up to TopMetal1 outside the keep-out
   ``dragonera_ec.v``                    netlist of the final layout, scan chains included
   ``dragonera_ec.spef``                 parasitics from the kit's nominal extraction rules
   ``dragonera_ec_<mode>_<corner>.lib``  timing models, six in all (below)
   ``dragonera_ec_<mode>.sdc``           constraints of each mode at the standard grade, written out on
                                         the final layout
   ``dragonera_ec_fast_<mode>.sdc``      the same at the fast grade
   ``dragonera_ec_scan_chains.csv``      the eight chains in shift order
   ``dragonera_ec_capture_masks.csv``    registers to mask in the capture compare (1,104 of 6,374)
   ``README.txt``                        the files, the chains and the masks by clock and reason
   ====================================  ================================================================

The target fails unless the LEF, every model and every written SDC pass their checks. On run 19's layout the
LEF check found no shape in the keep-out, nothing above TopMetal1 and the supply pins on TopMetal1 (29 VDD and
26 VSS shapes). Each of the final DEF's 159 signal ports has a pin of its direction, on its edge and layer,
every pin has the layer and rectangle of release 1.1's pin table, and each of the 35 APB outputs lies within
20 um of another along the north edge.

Each model is compared with flat timing of the final layout in its own mode and corner, and no arc may be
optimistic by over 20 ps or pessimistic by over 50 ps.

One set of models serves both grades, because a model holds neither the clock periods nor the bounds, which
are all that differs between the grades' constraints. ``make handoff`` checks this. The written SDCs of the
two grades may differ only in those lines, each corner's models are written again from both grades'
constraints and must equal the views, and each model's minimum periods must fit both grades' clocks.

.. table:: Largest optimism and pessimism of each model against flat timing (run 19)

   ============  ====  ===============  ========================  ================  ======================
   Model         Arcs  Optimistic (ps)  Arc                       Pessimistic (ps)  Arc
   ============  ====  ===============  ========================  ================  ======================
   func slow     519   5.6              setup, ``apb_pwdata[9]``  40.6              hold, ``apb_paddr[2]``
   func fast     519   3.7              setup, ``apb_paddr[4]``   16.6              hold, ``apb_paddr[2]``
   shift slow    525   4.1              setup, ``scan_in[2]``     39.7              hold, ``apb_paddr[2]``
   shift fast    525   5.0              setup, ``scan_in[2]``     16.4              hold, ``apb_paddr[2]``
   capture slow  530   1.5              setup, ``tx_sym[5]``      39.7              hold, ``apb_paddr[2]``
   capture fast  530   1.1              hold, ``scan_in[7]``      16.4              hold, ``apb_paddr[2]``
   ============  ====  ===============  ========================  ================  ======================

On release 3.0's layout (run 23) every model passes, with model and flat timing at most 43.3 ps apart at the
slow corner and 17.8 ps at the fast one. The flat figure of an input arc is the largest over all endpoints of
the port, as the model takes it. Taken from the worst-slack path, it would have come from another endpoint
for ``sym_rst_n`` in shift, where the reset ports' bound ranks endpoints without their clock latency. Since
release 3.1 the flat figure of a clock-to-output arc is likewise the latest (or earliest) arrival over the
port's paths from the clock's rising edge. On this layout it equals the worst-slack path's at every arc of
the six views.

The models have the arcs of release 1.1's, ``apb_irq`` included, and the clock tree paths agree with flat
timing within 0.3 ps.

A model gives each output pin the capacitance of its net inside the block (2.0 fF for ``apb_irq``, 3.8 fF
for ``apb_prdata[0]``), and tables the pin's arcs against the total net capacitance from that value up. The
chip's timer must count the pin's capacitance into the net that it drives, as OpenSTA does, and then reads
the arcs at the load that flat timing sees. A timer that reads them at the outside load alone gets them too
early, by 18.5 ps for ``apb_prdata[0]`` from scan_clk at the slow corner with 20 fF outside. Our check read
them so in run 11, and reported that arc as 18.5 ps optimistic in shift and 17.9 ps in func. Read at 20 fF
plus the pin's own 3.8 fF, as the check now reads it, the shift model gives 2.9475 ns against 2.9470 ns flat.

There is one Liberty model per mode (func, shift, capture) and corner (slow 1.08 V and 125 C, fast 1.32 V and
-40 C with the SRAMs at -55 C), six in all. Each corner's models are written in a session that holds only that
corner's libraries, because with both loaded the fast model took the slow corner's minimum periods (4.24 ns
for pclk in func, against 1.93 ns). They are written from copies of each mode's constraints without the
``set_driving_cell`` lines, so that the chip's own drivers apply and no assumed driver is counted into every
arc. The block's wires come from the kit's nominal extraction rules at both corners.

The models leave out:

- every path exception with ``-through`` or ``-to``, as the timing tool warns when it writes them, so a model
  may be too tight. These are the grade's bounds and hold waivers between the block's clocks, which stay
  inside the block, and the bounds to output ports in modes that give them no budget,
- the relation between the block's clocks, which the chip must treat as asynchronous, as the block does,
- any arc on ``scan_en`` and ``test_mode``, because every mode holds both constant. The scan_en network is
  measured on its own instead (below).

The committed constraints source a helper of the sign-off command, so they cannot be read outside the project.
The hand-off SDC of each mode is instead read on the final layout and written out with every command resolved.
Port delays there count from the register nearest the clock's mean arrival, which the file's header gives for
each corner. Each written SDC must read back without warnings or errors and give the committed constraints'
worst slack within 10 ps at both corners, for setup and hold. On run 19's layout the largest gap was 2.2 ps
(func and capture, fast corner, setup), against 5.7 ps in run 16 and 8.1 ps in run 13. ``apb_irq`` has the 9 ns budget of the APB outputs in func and
the grade's bound of the other outputs in shift and capture. The port budgets of the interface document, and
those of the scan ports in shift in the test-control note (Shift timing), are the contract between block and
chip. The models give the block's own setup, hold and clock-to-output at its pins.

Not checked by the block's sign-off
-----------------------------------

- DRC density rules were not run, and the block has no metal fill. The chip's fill and density check must
  cover it.
- The release run leaves the kit's extra DRC rules out, because the sign-off does so for a release of over
  10,000 cells (590 rules run). Run 22, without the release bars, ran all 862 rules on release 3.0's GDS in
  both configurations and found nothing, as run 16 did on release 2.0's. They were not run on release 2.1's
  GDS.
- The SRAMs are black boxes to DRC and LVS, as the kit gives them, so their insides were not checked.
- The kit's extraction rules are nominal only. The sign-off's maximum and minimum RC corners are the nominal
  capacitance times 1.12 and 0.88.
- IR drop was taken with ideal supplies at the assumed TopVia2 arrays (or at the straps' ends for the bound),
  without the chip's grid or pads. The bound ran at the fast grade only, which draws more current.
- In capture, the APB inputs and the reset ports are listed as static crossings, which rests on the tester
  holding them from before ``scan_en`` falls until after it rises. Sign-off lists them with that reason and
  does not verify it.
- Crossings inside the two-port SRAMs that take unrelated clocks (u_adcq and u_usq) are not seen by the
  crossing check, and shift mode was not searched for crossings.
- ``scan_en`` is held constant in every sign-off mode, so its network is timed only by the layout flow, in a
  mode of its own and for setup only, and by our own check on the final layout, for setup at the slow corner
  and for the hold of its fall and rise at both corners (test-control note, Shift timing). In run 22 the worst
  arrival with setup was 2.815 ns over 6,515 scan-enable pins (the 121 gates' and 140 spare flops' among
  them), none of them untimed.
- A register write inside the snapshot window after a block's last sample (about 100 to 130 ns, interface
  document, Configuration snapshot) can be taken by either block. Software that needs a known block for a
  CLEAR or a configuration change keeps its writes at least one sample period from that window.
- Equivalence and the RTL comparison ran with ``scan_en`` at 0 and left out ``scan_out[7:0]``. The chains were
  checked by our own shift simulation of the final netlist, in which all eight shifted without a mismatch
  (run 19).

Compact outline (release 4.0)
-----------------------------

Release 4.0 is the same block in a compact outline for the cost-reduced product, at most 80% of the
released die. Its RTL, SRAMs, function, clocks, modes, constraints, port budgets and register map are
release 3.1's, and both grades are signed off on its one layout with the same configurations' limits
(``signoff/dragonera_ec_compact.toml`` and ``signoff/dragonera_ec_compact_fast.toml``). The released outline
stays as it was, and a chip places either one. ``make handoff OUTLINE=compact`` writes the compact views into
``build/compact/handoff/`` with the files and checks of the released views.

.. table:: Compact outline (final DEF)

   ===========  ====================  ====================  ===================
   Area         From                  To                    Size
   ===========  ====================  ====================  ===================
   Die          (0, 0)                (1,870.56, 1,330.56)  1,870.56 x 1,330.56
   Core (rows)  (10.08, 11.34)        (1,860.48, 1,319.22)  1,850.40 x 1,307.88
   Keep-out     (1,710.56, 1,170.56)  (1,870.56, 1,330.56)  160.00 x 160.00
   ===========  ====================  ====================  ===================

What stays the same for the chip team:

- the keep-out at the north-east corner, with its obstruction on every layer and no pin on its edges,
- signals on Metal2 to Metal5, supplies on TopMetal1 straps of 4 um at an 80 um pitch, nothing on TopMetal2,
- every port on the same edge and layer as in release 1.1's table (transmit symbols on the lower west edge,
  ADC and cancelled samples with rx_clk on the lower east edge, APB on the north edge between u_xdl and
  u_coef, clocks, resets and test control on the south edge with sym_clk in the middle),
- the timing models' arcs, the constraints of every mode at both grades, the scan chains' count and lengths.

What differs:

- the die, 1,870.56 x 1,330.56 um (2,488,892 um2, 80.0% of 3,111,143 um2), and so the keep-out's corner,
- the pins' positions along their edges. The compact outline has a pin table of its own
  (``flow/pins_compact.csv``, written from its final DEF by ``make pin-table OUTLINE=compact``), and the
  hand-off's LEF check compares the compact abstract with it:

.. table:: Compact signal pins by edge

   =====  =========================================================  ======  ====================
   Edge   Ports                                                      Layer   Position (um)
   =====  =========================================================  ======  ====================
   west   ``tx_sym[15:0]``, ``tx_valid``                             Metal3  278.88 to 308.64
   east   ``adc_*``, ``us_*``, ``rx_clk``                            Metal3  168.48 to 250.08
   north  every APB port, ``pclk``, ``pclk_rst_n``                   Metal2  447.30 to 884.94
   north  of these, the APB outputs side by side                     Metal2  706.86 to 735.42
   south  ``sym_clk`` (the middle of the edge)                       Metal2  935.28
   south  resets, test control and scan ports                        Metal2  453.18 to 940.38
   =====  =========================================================  ======  ====================

- the spare groups' places, from a table of the compact outline (``flow/spare_groups_compact.csv``). A
  metal-only change names other groups on the compact layout than on the released one (the compact trial's
  change list, ``eco/trial/compact/change.csv``, gives the groups that play each role),
- timing, power and the clock trees, which the figures of the release run give (README, Targets).

Fill and density (release 4.1)
------------------------------

From release 4.1 the GDS of both outlines carries the block's fill, and the kit's density rules run on it in
two sign-off configurations of their own (``signoff/dragonera_ec_density.toml`` and
``signoff/dragonera_ec_compact_density.toml``). The fill stage (``make fill``) runs after routing and the
ECO stage. The metal fill goes into the routed database (``7_fill.def``), where sign-off's router check and
trace read it, and the Activ and GatPoly fill into the GDS's top cell alone (``final_fill.gds``, the GDS of
the hand-off). ``final.def`` stays the routed layout before fill. The LEF is unchanged, since its
obstructions already cover Metal1 to TopMetal1 outside the keep-out.

.. table:: Fill keep-backs and spaces (flow/fill_rules.py)

   ==========  ===========  ========  ============  ======================================================
   Layer       Die edge,    Pins      Drawn shapes  Clock wires
               keep-out
   ==========  ===========  ========  ============  ======================================================
   Activ       1.1          none      the kit's     none; only where no cell lies
               (GatPoly              AFil/GFil
               too)                  rules
   Metal1      1.0          1.0       0.42          1.0; only over filler cells and where no cell lies
   Metal2      1.0          1.0       0.42          1.0
   Metal3      1.0          1.0       0.42          1.0, and 0.5 under Metal4's
   Metal4      1.0          1.0       1.2           2.0, and 0.5 under Metal5's
   Metal5      1.0          1.0       1.0           2.0, and 0.5 over Metal4's
   TopMetal1   3.0          3.0       3.0           2.0 over Metal5's
   TopMetal2   no fill
   ==========  ===========  ========  ============  ======================================================

Figures are in um. No fill lies over an SRAM on Metal1 to Metal4, nor on Activ or GatPoly over any cell.
The database holds fill obstructions over the keep-out on every filled layer and over the clock keep-away.
``make check-fill`` holds the filled GDS to the keep-out, TopMetal2, the keep-backs and the SRAMs.

.. table:: Global density of each layer over the block, and its lowest 800 um window (run 34)

   ==========  ====================  ====================  ==============
   Layer       Released outline      Compact outline       Kit's bounds,
                                                           global (window)
   ==========  ====================  ====================  ==============
   Activ       35.73% (33.83%)       37.94% (36.35%)       35 to 55% (25)
   GatPoly     22.88% (20.35%)       19.64% (18.07%)       15% or more
   Metal1      40.51% (39.37%)       39.55% (38.47%)       35 to 60% (25)
   Metal2      40.65% (34.27%)       36.75% (31.62%)       35 to 60% (25)
   Metal3      40.41% (31.98%)       36.96% (31.41%)       35 to 60% (25)
   Metal4      40.77% (29.88%)       37.54% (31.14%)       35 to 60% (25)
   Metal5      40.06% (31.20%)       37.94% (30.17%)       35 to 60% (25)
   TopMetal1   32.86% (28.58%)       32.01% (27.64%)       25 to 70%
   TopMetal2   0%                    0%                    25 to 70%
   ==========  ====================  ====================  ==============

The kit's density rules find only TM2.c on either outline (runs 33 and 34): TopMetal2 is the chip's. The assumed
feed (Supplies and power grid) covers 30% of the block with TopMetal2, so the chip's fill or grid must bring
TopMetal2 over the block to 25% or more. What the chip's fill must leave alone:

- the block's outline on every layer up to TopMetal1: the block's fill keeps its keep-backs inside it,
  and the chip's fill must keep its own spaces to the block's pins and shapes, which the LEF obstructs,
- the keep-out's edge, to which the block keeps 1.0 um (3.0 um on TopMetal1) of fill back,
- TopMetal2 over the block, which is the chip's to fill, with 3.0 um to the feed's stripes (TM2Fil.c).

Sign-off's extraction does not read the database's fill (run 33: the same parasitics with and without it),
so sign-off judges timing and power without the fill. A fill-aware view draws every fill shape as grounded
metal, which bounds the floating fill's capacitance from above, and sign-off's power and slack checks read
it at both grades (``make signoff-fill-rc``):

.. table:: With the fill drawn as grounded metal (run 34)

   ==================  ====================  ====================  ====================  ====================
   Figure              Released, standard    Released, fast        Compact, standard     Compact, fast
   ==================  ====================  ====================  ====================  ====================
   power               54.875 mW (54.461)    60.232 mW (59.777)    54.452 mW (54.152)    59.773 mW (59.442)
   power goal          63.081 mW             69.389 mW             54.461 mW             59.777 mW
   clock tree power    13.670 mW (13.534)    14.975 mW (14.825)    13.020 mW (12.924)    14.265 mW (14.160)
   setup               +0.903 ns (+1.090)    +0.146 ns (+0.333)    +1.004 ns (+1.082)    +0.247 ns (+0.325)
   hold                +0.057 ns (+0.055)    +0.057 ns (+0.055)    +0.037 ns (+0.041)    +0.037 ns (+0.041)
   ==================  ====================  ====================  ====================  ====================

The figures in brackets are without fill (runs 26 and 28), and hold includes the limits' 50 ps of
uncertainty. The fill's spaces were set from the compact outline's budget: clock wires cost about twelve
times more power per femtofarad than data wires, so the clock keep-away reaches over and under the next
layer's clock wires where the layer's density leaves room, and each layer keeps the widest space that
still meets its 35%. With the bound the compact outline meets its power goals by 9 and 4 uW, and the
released outline by more than 8 mW.

Earlier releases
----------------

Releases 1.0 (commit 4b801bf), 1.1 (commit 9c2d46d), 2.0 (commit 83b3221) and 2.1 (commit 7ed42dc) are
rebuilt from their own commits with ``make signoff`` and ``make handoff`` (README, Releases). They are signed
off at the standard grade only. Release 1.0 has no ``apb_irq`` pin or arcs, 158 signal pins and a pclk chain
of 276 registers. Releases 1.1, 2.0 and 2.1 have release 3.0's pins, and their views carry the same arcs.
Release 2.0 has no spare cell, and its chains are 978 or 979 registers long (sym), 81 (rx) and 281 (pclk).
Release 2.1 has release 3.0's spare groups and chain lengths, and closes at 120 MHz only (+0.505 ns, run 19).

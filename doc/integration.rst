Integration notes
=================

dragonera_ec is placed as one hard block, four times on the chip, one instance per wire pair. It is a
rectangle of 2,081.76 x 1,493.10 um whose north-east corner is a 160 x 160 um keep-out, where the chip places
its process monitor beside the line driver. The block routes its signals on Metal2 to Metal5, takes its
supplies on TopMetal1 straps and leaves TopMetal2 to the chip. Every figure below is from run 10, the final
layout of the current flow, as measured by our own checks or by the sign-off command.

Outline
-------

Coordinates are in um from the south-west corner of the die, which is the block's origin.

.. table:: Outline (run 10, final DEF)

   ===========  ====================  ====================  ===================
   Area         From                  To                    Size
   ===========  ====================  ====================  ===================
   Die          (0, 0)                (2,081.76, 1,493.10)  2,081.76 x 1,493.10
   Core (rows)  (10.08, 11.34)        (2,071.68, 1,481.76)  2,061.60 x 1,470.42
   Keep-out     (1,921.76, 1,333.10)  (2,081.76, 1,493.10)  160.00 x 160.00
   ===========  ====================  ====================  ===================

The keep-out holds no cell, row, wire or strap. The DEF gives it a placement blockage and an obstruction on
every metal and via layer, TopMetal2 included, and rows stop 12 um short of it, so the nearest cell is at least
12 um from its edges. No pin lies on the north edge east of x = 1,921.76 or on the east edge north of
y = 1,333.10, and the four TopMetal1 straps below the keep-out end at y = 1,331.46.

The hand-off LEF obstructs Metal1 to TopMetal1 over the die less the keep-out and less the pins. The keep-out is
therefore free on every layer, and TopMetal2 is free over the whole block. The abstract that the router writes
for the views step obstructs the whole die up to TopMetal2, keep-out included, and must not be used at the chip.

Signal pins
-----------

Pins are on Metal3 on the west and east edges and on Metal2 on the north and south edges. Each is 0.2 um wide
along the edge and 0.72 um deep (sym_clk 0.3 by 0.6 um). Positions are the pin centres along the edge, x on
the north and south edges and y on the west and east edges, read from the final DEF (run 10).

.. table:: Signal pins by edge (run 10)

   =====  ==========================================================  ============  ======  ====================
   Edge   Ports                                                       Direction     Layer   Position (um)
   =====  ==========================================================  ============  ======  ====================
   west   ``tx_sym[15:0]``, ``tx_valid``                              in            Metal3  233.76 to 349.92
   east   ``adc_data[11:0]``                                          in            Metal3  168.48 to 181.92
   east   ``us_data[13:0]``, ``us_valid``                             out           Metal3  176.16 to 193.44
   east   ``adc_valid``                                               in            Metal3  202.08
   east   ``rx_clk``                                                  in            Metal3  269.28
   north  ``apb_pwdata[31:16]``                                       in, not read  Metal2  447.30 to 459.90
   north  ``apb_pstrb[3:2]``, ``apb_pprot[2:0]``, ``apb_paddr[1:0]``  in, not read  Metal2  460.74 to 465.78
   north  ``pclk``                                                    in            Metal2  975.66
   north  ``pclk_rst_n``                                              in            Metal2  1,025.22
   north  ``apb_pready``, ``apb_prdata[31:0]``, ``apb_pslverr``       out           Metal2  1,028.58 to 1,084.02
   north  ``apb_paddr[11:2]``, ``apb_pstrb[1:0]``                     in            Metal2  1,048.74 to 1,079.82
   north  ``apb_psel``, ``apb_penable``, ``apb_pwrite``               in            Metal2  1,057.14 to 1,064.70
   north  ``apb_pwdata[15:0]``                                        in            Metal2  1,082.34 to 1,096.62
   south  ``scan_in[5:0]``                                            in            Metal2  455.70 to 459.90
   south  ``scan_out[7:0]``                                           out           Metal2  884.10 to 889.98
   south  ``scan_en``                                                 in            Metal2  1,007.58
   south  ``sym_clk``                                                 in            Metal2  1,040.88 (middle)
   south  ``scan_in[7:6]``                                            in            Metal2  1,131.90 to 1,132.74
   south  ``sym_rst_n``, ``test_mode``, ``scan_clk``, ``rx_rst_n``    in            Metal2  1,148.70 to 1,151.22
   =====  ==========================================================  ============  ======  ====================

The APB inputs that the block does not read sit together at the west end of the APB stretch, and the chip
may drive or tie them. Neighbouring pins are 0.84 um apart on Metal2 and at least 0.96 um apart on Metal3. The
groups on the north edge interleave, and the bits of a bus are not in order along an edge. The last south
group is in the order given.

Supplies and power grid
-----------------------

The block has two supply nets, VDD and VSS. The SRAMs' periphery and array supplies both join VDD inside the
block. The supply pins are the TopMetal1 straps themselves.

.. table:: Power grid (flow settings, run 10)

   =========  ==============  ==========  ================================  ======================================================
   Layer      Direction       Width (um)  Pitch (um)                        Use
   =========  ==============  ==========  ================================  ======================================================
   Metal1     east to west    0.44        3.78 (rows)                       rails along every row
   Metal5     east to west    2.0         20 per net, VDD and VSS 10 apart  over the SRAMs only, down to their Metal4 supply bands
   TopMetal1  north to south  4.0         80 per net, VDD and VSS 40 apart  straps over the core height, the supply pins
   TopMetal2  none                                                          left to the chip
   =========  ==============  ==========  ================================  ======================================================

The TopMetal1 straps run from y = 11.12 to 1,481.98, with VSS centred at x = 30.08 + 80 k and VDD at
x = 70.08 + 80 k (k = 0 to 25). VDD also has three short pieces in the gaps between SRAMs, so the LEF has 29
VDD and 26 VSS pin shapes. The chip's grid lands on the straps through TopVia2, and there is no ring. At the
workload's power (below) each instance draws about 68 mA on average from 1.20 V.

IR drop
-------

The specification allows a static drop of 3% per rail. The sign-off's static analysis (run 10) feeds each rail
at all its TopMetal1 pin shapes as ideal supplies, at 1.20 V, and finds:

.. table:: Static IR drop in the block (run 10)

   ====  ==========  ===============
   Rail  Worst drop  Share of supply
   ====  ==========  ===============
   VDD   0.616 mV    0.051%
   VSS   0.623 mV    0.052%
   ====  ==========  ===============

These figures cover only the block, from its TopMetal1 pins to its cells. Drops in a hierarchy add, so the
chip's own drop from its supply to those pins comes on top. The block takes about 0.05% of each rail's 3%,
which leaves the chip about 2.9% (35 mV at 1.20 V) for its grid, TopMetal2 and the vias down to TopMetal1.

Clocks
------

Each clock port drives one controller at the root of its tree. The table gives the insertion delay from the
clock port to every sink, registers and SRAM clock pins, and the skew between them. It comes from our clock
check at the slow corner (1.08 V, 125 C), rising edge, with extracted wires, the 5% late derate and a
``sg13g2_buf_4`` driving the port. The specification allows at most 2.7 ns and 0.6 ns.

.. table:: Insertion delay and skew per mode (run 10, slow corner)

   =======  ==========  ======================  =====  ========  ========  =========
   Mode     Clock port  Sinks                   Count  Min (ns)  Max (ns)  Skew (ns)
   =======  ==========  ======================  =====  ========  ========  =========
   func     sym_clk     sym tree                5,965  1.614     2.118     0.504
   func     rx_clk      rx tree                 93     0.910     1.298     0.388
   func     pclk        pclk tree               290    1.226     1.245     0.019
   shift    scan_clk    sym tree                5,958  1.621     2.125     0.504
   shift    scan_clk    rx tree                 86     1.653     2.041     0.388
   shift    scan_clk    pclk tree               288    2.039     2.053     0.013
   shift    sym_clk     u_occ_sym's own flops   7      1.990     1.992     0.003
   shift    rx_clk      u_occ_rx's own flops    7      1.281     1.284     0.002
   shift    pclk        u_pclk_tm's own flops   2      1.226     1.226     0.000
   capture  sym_clk     sym tree                5,965  1.614     2.118     0.504
   capture  rx_clk      rx tree                 93     0.910     1.298     0.388
   capture  scan_clk    pclk tree               288    2.039     2.053     0.013
   capture  pclk        u_pclk_tm's own flops   2      1.226     1.226     0.000
   =======  ==========  ======================  =====  ========  ========  =========

The func rows and the capture rows of sym_clk and rx_clk include the controllers' own flops (seven in
u_occ_sym and in u_occ_rx, two in u_pclk_tm), which run on the port's clock ahead of the gates.

The timing models carry the same paths at both corners, without the derate, as minimum and maximum clock
tree paths against the port's transition. In func at the fast corner and zero input transition they are
0.63 to 0.88 ns for sym_clk, 0.35 to 0.51 ns for rx_clk and 0.46 to 0.48 ns for pclk (run 10). The chip
balances its trees to the clock ports against these figures. sym_clk, rx_clk and pclk are asynchronous to
each other inside the block, and the chip needs no relation between them.

Resets
------

``sym_rst_n``, ``rx_rst_n`` and ``pclk_rst_n`` are active low. Each asserts its domain at once and is released
by a two-flop synchronizer on the domain's tree clock. The block bounds every reset port at 7.0 ns to its
registers and checks no hold, so the chip needs no timing relation between a reset edge and a clock.

- Every reset port must stay low for at least 80 ns (four pclk cycles) while the three functional clocks run,
  because the other domains see each reset through two flops of their own clock.
- The order is free. Each reset may be asserted and released alone, at any time, or together with the others.
- After ``rx_rst_n`` rises, the first ADC sample taken is the one whose ``adc_valid`` is high at the third
  rising edge of rx_clk (the fourth if the release meets the first edge).
- After ``pclk_rst_n`` rises, the first APB transfer served is the one whose setup phase ends on the third or
  fourth rising edge of pclk. Earlier transfers get ``apb_pslverr`` and have no effect.
- After ``sym_rst_n`` rises, the sym side initialises its memories and then sets STATUS.INIT_DONE (272 sym_clk
  cycles after the release in the testbench). Until then a coefficient readback is refused and ``us_data``
  gives 0 with an underrun counted.

In test mode the synchronizers are bypassed, and the tester holds the reset ports high while ``scan_en`` is
low (test-control note, Test ports).

Power
-----

The sign-off's power check (run 10) gives 82.15 mW per instance at the typical corner (1.20 V, 25 C) in func
mode, with the activity of the testbench's workload run (continuous traffic at two partitions). Of this,
65.55 mW is internal, 16.58 mW switching and 0.013 mW leakage. The clock network takes 19.22 mW and the nine
SRAMs 16.90 mW. The activity comes from a simulation without cell delays, so glitch power is left out.

Timing models and constraints
-----------------------------

There is one Liberty model per mode (func, shift, capture) and corner (slow 1.08 V and 125 C, fast 1.32 V and
-40 C with the SRAMs at -55 C), six in all. Each corner's models are written in a session that holds only that
corner's libraries, because with both loaded the fast model took the slow corner's clock-to-output and would
hide hold at the chip. They are written from copies of each mode's constraints without the
``set_driving_cell`` lines, so that the chip's own drivers apply and no assumed driver is counted into every
arc. The block's wires come from the kit's nominal extraction rules at both corners.

The models leave out:

- every path exception with ``-through`` or ``-to``, as the timing tool warns when it writes them, so a model
  may be too tight. These are the 7.0 ns bounds and hold waivers between the block's clocks, which stay inside
  the block, and the 7.0 ns bounds to output ports in modes that give them no budget,
- the relation between the block's clocks, which the chip must treat as asynchronous, as the block does.

The committed constraints source shared files and a helper of the sign-off command, so they cannot be read
outside the project. The hand-off gives each mode's SDC read on the final layout and written out with every
command resolved. Port delays there count from a reference register at the mean clock arrival, which the
file's header gives for each corner. The port budgets of the interface document are the contract between
block and chip, and the models give the block's own setup, hold and clock-to-output at its pins.

Not checked by the block's sign-off
-----------------------------------

- DRC density rules were not run, and the block has no metal fill. The chip's fill and density check must
  cover it.
- The SRAMs are black boxes to DRC and LVS, as the kit gives them, so their insides were not checked.
- The kit's extraction rules are nominal only. The sign-off's maximum and minimum RC corners are the nominal
  capacitance times 1.12 and 0.88.
- IR drop was taken with ideal supplies at the TopMetal1 pins, without the chip's grid or pads.
- In capture, the APB inputs and the reset ports are listed as static crossings, which rests on the tester
  holding them from before ``scan_en`` falls until after it rises. Sign-off lists them with that reason and
  does not verify it.
- Crossings inside the two-port SRAMs that take unrelated clocks (u_adcq and u_usq) are not seen by the
  crossing check, and shift mode was not searched for crossings.
- In run 10 the sign-off's sdc check failed on the scan ports in shift, because the specification's limits
  give those ports no budget. Their timing rests on our constraints, from the tester's timing in the
  test-control note.

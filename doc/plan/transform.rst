Transform engine
================

The transform engine (``u_tf``) computes the 128-point real FFT and its inverse
in place on a 64-word region of the four transform banks. A region holds one
complex word per address, ``{re[15:0], im[15:0]}`` in two's complement, and a
block of 128 real samples is packed as ``z[n] = x[2n] + j x[2n+1]``. Two
radix-2 butterflies run every cycle, so a radix-2 pass takes 16 cycles and the
split pass 17.

The bit-exact reference is ``model/ec_transform.py``. Its ``forward()`` and
``inverse()`` functions take a region and a scale mask and return the region
that the engine leaves in the banks. The RTL and the unit testbench are checked
against it word for word.

Order and layout
----------------

* Forward: six 64-point complex radix-2 passes, decimation in frequency, with
  natural-order input and bit-reversed output, then the forward split pass.
  Bin ``k`` (1 to 63) of the 128-point real DFT is left at word
  ``bitrev6(k)``. Word 0 holds bin 0 in ``re`` and bin 64 in ``im``.
* Inverse: the inverse split pass on that layout, then six radix-2 passes,
  decimation in time with conjugate twiddles, from bit-reversed input to
  natural output. Word ``n`` then holds ``x[2n] + j x[2n+1]``.
* T5 is a forward transform in which words 0 to 31 read as zero in the first
  pass. Those words are not read from the banks.

Radix-2 pass ``s`` (0 to 5 in execution order) pairs words ``i`` and ``i + h``.
The span ``h`` is ``32 >> s`` in the forward transform and ``1 << s`` in the
inverse. For offset ``j`` inside a group of ``2h`` words, the twiddle is
``W_128^m`` with ``m = j * 64 / h``. The split pass pairs bin ``k`` with bin
``64 - k`` for ``k`` = 1 to 31, reading words ``bitrev6(k)`` and
``bitrev6(64 - k)``, and uses ``W_128^k``. Bins 0 and 32 are butterflies of one
word each, so the split pass has 33 butterflies.

Scale mask
----------

Each transform kind has a 7-bit scale mask. Bit ``i`` halves the ``i``-th pass
in execution order. In the forward transform bits 0 to 5 are the radix-2 passes
and bit 6 the split pass. In the inverse transform bit 0 is the split pass and
bits 1 to 6 the radix-2 passes. The masks are constants in ``rtl/ec_pkg.sv``.

With no pass halved the forward transform gives the 128-point DFT ``X[k]``, and
the inverse gives ``64 x[n]`` for ``x = IDFT(X)`` (normalised by 1/128). Each
pass can grow a value by a factor of two, and a twiddle rotation can raise one
component by a further factor of up to 1.41, so a halved radix-2 pass can still
saturate when an input component is above about 23,170.

Twiddles
--------

The twiddle table holds ``W_128^m = wr - j wi`` for ``m`` = 0 to 63 with

* ``wr = floor(32768 cos(2 pi m / 128) + 0.5)``
* ``wi = floor(32768 sin(2 pi m / 128) + 0.5)``

as 17-bit signed values, so 1.0 is exactly 32768. Forward passes multiply by
``W`` and inverse passes by ``conj(W)``.

Butterfly arithmetic
--------------------

A butterfly takes two words ``a`` and ``b``, a twiddle and the pass's scale
bit ``c``. It forms a 17-bit complex pair ``U`` and ``V``, multiplies ``V`` by
the twiddle at full precision (``P = V W`` or ``V conj(W)``), and adds ``U``
scaled by 2^15.

.. list-table::
   :header-rows: 1

   * - pass
     - U
     - V
     - first output
     - second output
     - shift
   * - forward radix-2
     - ``a + b``
     - ``a - b``
     - ``U 2^15``
     - ``P``
     - ``15 + c``
   * - inverse radix-2
     - ``a``
     - ``b``
     - ``U 2^15 + P``
     - ``U 2^15 - P``
     - ``15 + c``
   * - forward split
     - ``a + conj(b)``
     - ``(a - conj(b)) / j``
     - ``U 2^15 + P``
     - ``conj(U 2^15 - P)``
     - ``16 + c``
   * - inverse split
     - ``a + conj(b)``
     - ``j (a - conj(b))``
     - ``U 2^15 + P``
     - ``conj(U 2^15 - P)``
     - ``16 + c``

Every output component is rounded once, half up, by adding ``2^(shift-1)`` and
shifting right arithmetically, and then saturated to 16 bits. There is no other
rounding or truncation inside a butterfly.

In the split pass the two outputs go back to the words that were read, bin
``k`` to word ``bitrev6(k)`` and bin ``64 - k`` to word ``bitrev6(64 - k)``.
The two single-word butterflies are:

* Bin 0, forward: ``a = b = word 0``, twiddle ``W^0``. The real parts of the
  two outputs are written as ``{re, im}`` of word 0 (bins 0 and 64).
* Bin 0, inverse: ``a = (re of word 0, 0)`` and ``b = (im of word 0, 0)``. Only
  the first output is written.
* Bin 32: ``a = b = word 1``, twiddle ``W^32``. Only the first output is
  written.

Bank map
--------

Word ``w`` of region ``r`` is placed in bank ``B(w) xor T(r)`` at bank address
``{r[3:0], w[5:2]}``. ``B`` is linear over the word bits:

* bank bit 0 = ``w[5] ^ w[3] ^ w[2] ^ w[0]``
* bank bit 1 = ``w[4] ^ w[3] ^ w[1]``

.. list-table:: Region twist
   :header-rows: 1

   * - region
     - XA (0)
     - XB (1)
     - Y (2)
     - E (3)
     - G (4)
     - 5 to 15
   * - ``T(r)``
     - 0
     - 2
     - 0
     - 1
     - 3
     - 0

.. list-table:: ``B(w)`` for twist 0 (``model/ec_bank_map.py --table``)
   :header-rows: 1

   * - words
     - ``w[1:0]`` = 0
     - 1
     - 2
     - 3
   * - 0-3, 28-31, 36-39, 56-59
     - 0
     - 1
     - 2
     - 3
   * - 4-7, 24-27, 32-35, 60-63
     - 1
     - 0
     - 3
     - 2
   * - 8-11, 20-23, 44-47, 48-51
     - 3
     - 2
     - 1
     - 0
   * - 12-15, 16-19, 40-43, 52-55
     - 2
     - 3
     - 0
     - 1

The map was chosen from the constraints of the passes, which are all linear
in the word bits:

* A radix-2 pass reads, in each cycle, the four words that differ only in
  one bit pair (``w[5:4]``, ``w[3:2]`` or ``w[1:0]``). Each of these pairs
  maps onto all four banks.
* The split pair of bin ``k`` keeps the bits of ``bitrev6(k)`` down to its
  highest set bit and inverts the bits below it. ``B`` is non-zero on every
  such inversion mask, and a second pair that differs in one more bit fills
  the other two banks.
* The simple parity map (the XOR of the three bit pairs) puts 8 of the 31
  split pairs in one bank, and fails the check below for that reason.

Two accesses of one kind (both reads or both writes) in one cycle, to word
``w1`` of region ``r1`` and word ``w2`` of region ``r2``, are conflict-free
exactly when ``B(w1) xor T(r1)`` differs from ``B(w2) xor T(r2)``. These
client patterns are always conflict-free:

* words ``w`` and ``w + 1``, and words ``w`` and ``w + 32``, of one region,
* bins ``k`` and ``k + 1`` for even ``k``, bins ``k`` and ``k + 32``, and
  bins ``k`` and ``64 - k``, of one region (at words ``bitrev6(k)``),
* word ``w + 32`` of one transmit region with word ``w`` of the other (the
  transmit load),
* one word of two different regions, for every pair of regions except Y with
  XA.

Bins ``k`` and ``k + 1`` for odd ``k`` are not conflict-free in general
(bins 3 and 4 share bank 3 in region XA).

``model/ec_bank_map.py`` runs every transform kind through the slot orders
below, cycle by cycle, with the engine's read-to-write latency. It fails on a
read or write bank conflict, on a read of a word whose write from the previous
pass has not landed, on a read and a write of one address in one cycle, on a
missed butterfly, on any client pattern above that shares a bank, and on any
result word that differs from ``model/ec_transform.py``. With ``--map pairs``
it runs the parity map and fails on the split pass and on the clients.

Pass schedule
-------------

Every cycle of a radix-2 pass works on one set of four words that differ in
one bit pair. Passes 0 and 1 of the forward transform work on sets varying
``w[5:4]``, passes 2 and 3 on ``w[3:2]``, passes 4 and 5 on ``w[1:0]``. The
inverse transform uses the same sets in the reverse order. The two passes of
one pair visit the sets in the same order, so the second pass can start as
soon as the first has read its last set. The slot counter ``c`` (0 to 15)
selects the set by its fixed bits:

.. list-table::
   :header-rows: 1

   * - passes
     - forward, fixed bits from ``c``
     - inverse, fixed bits from ``c``
   * - 0 and 1
     - ``w[3:2] = c[1:0]``, ``w[1:0] = c[3:2]``
     - ``w[5:4] = c[3:2]``, ``w[3:2] = c[1:0]``
   * - 2 and 3
     - ``(w[5:4], w[1:0]) = M(c)``
     - ``(w[1:0], w[5:4]) = M(c)``
   * - 4 and 5
     - ``w[5:4] = c[3:2]``, ``w[3:2] = c[1:0]``
     - ``w[3:2] = c[1:0]``, ``w[1:0] = c[3:2]``

``M(c)`` for ``c`` = 0 to 15 is (0,0), (0,1), (1,0), (0,2), (1,1), (2,0),
(2,1), (0,3), (1,2), (1,3), (2,2), (2,3), (3,0), (3,1), (3,2), (3,3). A middle
set needs four sets of the pass before it, and the first sets of the last pair
need four middle sets each, so the middle order starts with the sets whose
inputs come first and ends with those that the last pair needs last. Within a set, the
butterflies of a forward pass differ first in the upper bit of the pair, and
those of an inverse pass first in the lower bit.

The split pass takes 17 cycles in this order (``a`` words, each with its
partner ``bitrev6(64 - k)``):

.. list-table::
   :header-rows: 1

   * - slot
     - butterflies
   * - 0
     - bin 0 (word 0 alone), bin 16 (words 2 and 3)
   * - 1
     - bin 32 (word 1 alone)
   * - 2
     - words 4 and 6
   * - 3, 4
     - ``a = 8 + 2 (slot - 3)`` and ``a + 4``
   * - 5 to 8
     - ``a = 16 + 4 (slot - 5)`` and ``a + 2``
   * - 9 to 16
     - ``a = 32 + 2 (slot - 9)`` and ``a xor 30``

The sets with ``w[5:4] = 0`` come first, so a split pass that follows pass 5
and one that precedes pass 0 of the inverse both meet their sets in time.

One empty slot is inserted before the first middle pass (forward pass 2,
inverse pass 3). Without it the first middle set would read a word in the
cycle in which the pass before writes it. The two passes of a pair need no
gap at any latency up to 15. Across the two boundaries between pairs, a
latency ``L`` needs at least ``2 L - 15`` idle slots, so one at latency 8 and
three at latency 9.

Pipeline and cycle counts
-------------------------

A word read at the bank pins in cycle ``t`` is written back in cycle ``t + 8``:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - ``t - 2``
     - slot decode, bank map (decode registers)
   * - ``t - 1``
     - per-bank read select (bank address registers)
   * - ``t``
     - read address at the bank pins (port A)
   * - ``t + 1``
     - bank output captured at the pins
   * - ``t + 2``
     - bank multiplexer across the channel (operand registers)
   * - ``t + 3``
     - pre-add (``U``, ``V``), twiddle table
   * - ``t + 4``
     - products, three real multiplies split at coefficient bit 9
   * - ``t + 5``
     - complex product ``P``
   * - ``t + 6``
     - sums ``U 2^15 + P``, ``U 2^15 - P`` with rounding, shift, saturation
   * - ``t + 7``
     - write multiplexer to the bank registers
   * - ``t + 8``
     - write at the bank pins (port B)

The multiplexer stage has a register of its own because the four banks spread
over the whole channel, and the decode has one because it ends in the bank
address registers next to the macros. The complex product uses
``re = c (v_re + v_im) - v_im (c + d)`` and
``im = c (v_re + v_im) + v_re (d - c)`` for the twiddle ``c + j d``, which is
exact, so the results are those of the arithmetic above.

A transform reads for ``6 x 16 + 17 + 1 = 114`` cycles, including the idle
slot, and drains once. ``model/ec_bank_map.py`` runs the schedule at latency 8
and fails at latency 9 without a further idle slot.

.. list-table:: Cycles per command (``tf_start`` in cycle 0)
   :header-rows: 1

   * - command
     - ``tf_busy`` high
     - next command or client access from cycle
   * - T1, T2, T3, T4 or T5
     - 1 to 124
     - 125
   * - T4 followed by T5 (``tf_op`` = 6)
     - 1 to 238
     - 239

The five transforms of a block take ``3 x 125 + 239 = 614`` cycles. A drain of
6 cycles after every pass would take 775.

Interface
---------

.. list-table:: Command and client ports (``clk`` is ``sym_clk``)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``tf_start``
     - in
     - 1
     - one-cycle pulse, taken only while ``tf_busy`` is low
   * - ``tf_op``
     - in
     - 3
     - 1 = T1, 2 = T2, 3 = T3, 4 = T4, 5 = T5, 6 = T4 followed by T5
   * - ``tf_parity``
     - in
     - 1
     - T1 region: 0 = XA, 1 = XB
   * - ``tf_busy``
     - out
     - 1
     - high from the cycle after ``tf_start`` until the last write is at the
       bank pins
   * - ``rd0_valid``, ``rd1_valid``
     - in
     - 1
     - client read request
   * - ``rd0_region``, ``rd1_region``
     - in
     - 4
     - logical region
   * - ``rd0_word``, ``rd1_word``
     - in
     - 6
     - logical word
   * - ``rd0_data``, ``rd1_data``
     - out
     - 32
     - word of a request made in cycle ``t``, valid in cycle ``t + 3``
   * - ``wr0_valid``, ``wr0_region``, ``wr0_word``, ``wr0_data``
     - in
     - 1, 4, 6, 32
     - client write, at the bank pins in the next cycle
   * - ``wr1_valid``, ``wr1_region``, ``wr1_word``, ``wr1_data``
     - in
     - 1, 4, 6, 32
     - second client write port

The bank ports ``bank_a_*`` and ``bank_b_*`` (``en``, ``we``, ``addr[7:0]``,
``wdata[31:0]``, ``rdata[31:0]``, one of each per bank) connect to ``u_bank0``
to ``u_bank3``. Port A only reads and port B only writes. Every bank output is
registered in ``u_tf`` with no logic in front, and that register loads only in
the cycle after a read of its bank. ``bank_b_rdata`` is not used. The port
address registers have no reset, because a macro ignores its address while its
enable is low.

Rules for the clients:

* Clients access the banks only while ``tf_busy`` is low. A ``tf_start`` may
  come in the same cycle as the last client write, because the first
  transform read is at the pins three cycles later.
* Two reads, or two writes, in one cycle must map to different banks (see the
  bank map). On a clash port 0 wins and port 1 is lost.
* A read and a write of one word in one cycle are not allowed (the bank
  wrapper flags the address collision). A read issued in the cycle after a
  write of the same word returns the new word.
* ``tf_op`` values 0 and 7 are ignored.

Assertions in ``ec_tf`` flag a bank clash of the transform's reads or writes
in any cycle, a client read or write clash, a client access while
``tf_busy`` is high, and a ``tf_start`` while busy or with an unknown
``tf_op``.

Size and timing
---------------

Synthesis of ``ec_tf`` alone at the slow corner (1.08 V, 125 C), before
placement and with wires estimated from the area, gives these figures. They
are estimates until the block is placed.

.. list-table::
   :header-rows: 1

   * - target period
     - cells
     - flip-flops
     - area (um2)
     - worst setup slack at 8.333 ns
   * - 8.333 ns
     - 17,680
     - 1,854
     - 241,700
     - -0.89 ns (product sum, ``s3_p_im``)
   * - 7.3 ns
     - 18,089
     - 1,854
     - 244,600
     - +0.21 ns (coefficient products, ``s2_k1_high``)

Each butterfly takes about 7,000 cells and the flip-flops take 37% of the
area. At the nominal period, synthesis trades the slack that its own layout
estimate leaves for area, so the block is synthesized about 1 ns tighter than
the clock. The paths that cross the channel keep their slack for the wires:
5.4 ns from the bank output registers to the operand registers, 4.9 ns from
the decode registers to the bank address registers, and 6.9 ns from the
butterfly outputs to the bank write registers. Client requests that arrive
2 ns after the clock edge reach the bank registers with 2.1 ns to spare.

Verification
------------

``tests/unit/tf/run.sh`` runs these checks and ends with a count of passes
and failures:

* ``model/ec_transform.py`` against numpy's FFT on 200 random blocks and
  tones (worst error 2.6 LSB forward and 2.3 LSB inverse with every pass
  halved), a round trip, saturation and the T5 zeroing,
* ``model/ec_bank_map.py``, the schedule and bank map check described above,
  and its failure on the parity map,
* the unit testbench, which loads a region through the client write ports,
  runs a command, reads the region and another one back through both read
  ports and compares every word with the model. Its 24 cases cover every
  ``tf_op`` and both T1 regions, random data of four amplitudes, and
  full-scale and saturating inputs, with a different scale mask for each
  kind. It also checks the ``tf_busy`` cycle counts above. A second run
  (``+test=tight``) starts each command in the cycle of the last load write,
  runs T4 and T5 as two commands back to back, and reads back in the first
  cycle after ``tf_busy`` falls,
* the client read clash, which must trip its assertion, and a copy of the
  engine with the parity map, which must trip the transform read clash
  assertion.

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
  pass.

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
the twiddle at full precision (``P = V W`` or ``V conj(W)``, 17 by 17 bits),
and adds ``U`` scaled by 2^15.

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
(bins 3 and 4 share bank 2).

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
(2,1), (0,3), (1,2), (1,3), (2,2), (2,3), (3,0), (3,1), (3,2), (3,3). It
orders the middle sets so that a set is read no earlier than 8 cycles after
the last of the four sets that it depends on, and no later than 8 cycles
before the sets of the next pair that depend on it. Within a set, the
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

Pipeline and cycle counts
-------------------------

A word read at the bank pins in cycle ``t`` is written back in cycle ``t + 7``:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - ``t``
     - read address at the bank pins (port A)
   * - ``t + 1``
     - bank output captured at the pins
   * - ``t + 2``
     - bank multiplexer, pre-add (``U``, ``V``), twiddle table
   * - ``t + 3``
     - four 17 by 17 products
   * - ``t + 4``
     - sums ``U 2^15 + P``, ``U 2^15 - P`` with the rounding constant
   * - ``t + 5``
     - shift, saturation, word 0 packing
   * - ``t + 6``
     - write multiplexer to the bank registers
   * - ``t + 7``
     - write at the bank pins (port B)

With this latency, and only with latency 7 or less, every pass can follow the
previous one with no idle cycle: ``model/ec_bank_map.py --latency 8`` reports
a read that meets its own write. A transform therefore reads for
``6 x 16 + 17 = 113`` cycles and drains once.

.. list-table:: Cycles per command (``tf_start`` in cycle 0)
   :header-rows: 1

   * - command
     - ``tf_busy`` high
     - next command or client access from cycle
   * - T1, T2, T3, T4 or T5
     - 1 to 121
     - 122
   * - T4 followed by T5 (``tf_op`` = 6)
     - 1 to 234
     - 235

The five transforms of a block take ``3 x 122 + 235 = 601`` cycles, against
775 in the plan's block schedule with a drain of 6 cycles after every pass.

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

Numerics
========

This chapter fixes the arithmetic of the datapath bit for bit. The reference is the Python model in
``model/``: ``ec_dec.py`` for the decimator, ``ec_bin.py`` for the bin processor, ``ec_transform.py`` for the
transforms (see the transform chapter) and ``ec_model.py`` for the whole chain, block by block. The constants below
are also in ``rtl/ec_pkg.sv``, which every unit imports.

Rounding is always half up: ``round(v, s) = (v + 2^(s-1)) >> s`` with an arithmetic shift, and no rounding when
``s = 0``. ``sat(v, n)`` limits ``v`` to the range of an ``n``-bit two's complement number. All values are two's
complement unless marked unsigned.

.. list-table:: Number formats
   :header-rows: 1

   * - Quantity
     - Width
     - Where
     - Scale
   * - decimated transmit sample ``x``
     - 16
     - u_txh, regions XA and XB
     - integer, RMS about 1,840 for random PAM16
   * - ADC sample ``d``, error ``e``
     - 12, 14
     - u_adcq, u_usq
     - ADC LSB
   * - transmit spectrum ``X``
     - 16 + 16
     - region X, u_xdl
     - ``DFT(x) / 32``
   * - replica spectrum ``Y``
     - 16 + 16
     - region Y
     - ``DFT(y) / 2``, ``y`` the replica in ADC LSB
   * - replica ``y2``
     - 16
     - region Y after T2
     - two times the replica in ADC LSB
   * - error spectrum ``E``
     - 16 + 16
     - region E
     - ``DFT(e) / 2``
   * - coefficient ``W``
     - 24 + 24
     - u_coef bits 47:24 (re) and 23:0 (im)
     - ``H * 2^20``, where ``H`` is the DFT of the taps in ADC LSB per ``x`` unit
   * - bin power ``S``
     - 16 unsigned
     - u_coef bits 63:48 of ``{0, k}``, Nyquist at ``{3, 0}``
     - smoothed ``|X|^2 / 256``
   * - constraint word and its correction ``R``
     - 16 + 16
     - region G
     - ``W / 256``, correction in units of ``W / 64``

Word 0 of every spectrum and of every coefficient holds two real bins, DC in the real part and Nyquist (bin 64)
in the imaginary part. The bin processor treats it as two real bins: every product below that combines real and
imaginary parts uses only ``re * re`` for DC and ``im * im`` for Nyquist, and DC and Nyquist have their own power
and reciprocal.

Decimator
---------

u_dec turns four PAM16 symbols per sym_clk cycle into one 16-bit sample every 20 cycles with a fourth-order CIC
filter of ratio 80. Symbol ``i`` (0 is the earliest) of cycle ``t`` has the code ``c = tx_sym[4i+3:4i]`` and
the level ``v(4t + i) = 2c - 15``. A cycle with ``tx_valid`` low has four levels of 0. Cycle 0 is the word that
u_dec's input register takes at the first sym_clk edge after its reset is released, and every level before it
is 0.

The filter is ``H(z) = ((1 - z^-80) / (1 - z^-1))^4`` at the symbol rate, split into two sections without a
multiplier:

* The polyphase first section computes, once a cycle, ``u(t) = sum f_j v(4t + 3 - j)`` over ``j`` = 0 to 12
  with ``f`` = 1, 4, 10, 20, 31, 40, 44, 40, 31, 20, 10, 4, 1, which is four cascaded 4-symbol moving sums
  taken at every fourth symbol. ``|u| <= 3,840`` fits 13 bits. The products are shifts and adds.
* A fourth-order CIC of ratio 20 at sym_clk follows: four integrators and, once every 20 cycles, four combs
  with a differential delay of one output sample. Integrators and combs are 31 bits wide and wrap, which is
  exact because the output ``|y| <= 15 * 80^4 < 2^30`` fits 31 bits.

Sample ``j`` is taken at the cycle ``t = 20 j + 19``, so it holds ``Y(j) = sum h_m v(80 j + 79 - m)`` over the
317 taps ``h`` of ``H(z)``, whose sum is ``80^4 = 40,960,000``. The output is
``x(j) = sat(round(Y(j), 14), 16)``. Random PAM16 gives an RMS of about 1,840 and peaks below 7,600. A sustained
run of one level saturates when the level is 13 or more in magnitude, which a scrambled transmitter never sends.

u_dec keeps no pointer. The load in u_seq writes each sample to u_txh port A at address ``j mod 256`` in the
cycle of ``dec_valid`` and uses port A for reads only in the other cycles.

.. list-table:: u_dec ports (sym_clk)
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``tx_sym``, ``tx_valid``
     - in
     - 16, 1
     - symbols from the ports, taken by u_dec's own input register
   * - ``dec_early``
     - out
     - 1
     - high in the cycle before ``dec_valid``
   * - ``dec_valid``
     - out
     - 1
     - high for one cycle per sample
   * - ``dec_sample``
     - out
     - 16
     - sample ``x(j)``, valid with ``dec_valid`` and held until the next one

``dec_valid`` for sample ``j`` is high 13 cycles after the cycle in which the input register holds the symbols
of cycle ``20 j + 19``. Counting the edge that takes the word of cycle 0 as edge 0, the u_txh write of sample
``j`` takes place at edge ``20 j + 33``. Every output is registered.

The pipeline holds the weighted symbol pairs, the sum of the first section, the four integrators, the comb
registers and the rounding and saturation register. A 31-bit ripple adder does not fit the sym_clk period at the
slow corner, so every 31-bit sum is split into a low half of 16 bits and a high half of 15 bits, and the carry
(or borrow) of the low half enters the high half one cycle later. The high halves of all integrators lag their
low halves by one cycle, which keeps the cascade exact, and the comb reads the high half one cycle after the low
half. One subtractor per half runs the four combs in four consecutive cycles. The four comb delays rotate by
one place at each step, so that the subtractor always takes delay 0 and needs no operand multiplexer. Synthesis
of the decimator alone gives 1,986 cells (442 registers) and 1.4 ns of setup slack at the slow corner, an
estimate with ideal clocks and wires.
The unit test (``tests/unit/dec/run.sh``) checks 350 samples and the timing of each against the model.

Transform scaling
-----------------

Each transform kind has a 7-bit scale mask (bit ``i`` halves pass ``i`` in execution order, see the transform
chapter). With no pass halved the forward transform gives the DFT and the inverse gives half the unnormalised
inverse DFT, so an inverse with ``s`` halved passes gives ``IDFT(V) * 128 / 2^(s+1)``.

.. list-table:: Scale masks
   :header-rows: 1

   * - Transform
     - Mask
     - Halved passes
     - Gain
     - Reason for the placement
   * - T1 forward on X
     - ``0x3e``
     - radix-2 passes 1 to 5
     - ``DFT / 32``
     - the first pass sees at most twice the input, the split pass keeps the last bit
   * - T2 inverse on Y
     - ``0x55``
     - split, radix-2 passes 1, 3 and 5
     - ``128 IDFT / 32``
     - alternate halving keeps intermediate values of a 700 LSB RMS echo below full scale
   * - T3 forward on E
     - ``0x15``
     - radix-2 passes 0, 2 and 4
     - ``DFT / 8``
     - pass 0 rotates a full-scale error, later passes keep the precision of a small error
   * - T4 inverse on G
     - ``0x70``
     - radix-2 passes 3, 4 and 5
     - ``128 IDFT / 16``
     - halving late keeps the rounding noise out of the taps, taps stay below 1.0 (``2^15``)
   * - T5 forward on G, words 0 to 31 read as zero
     - ``0x40``
     - split
     - ``DFT / 2``
     - only the taps 64 to 127 remain, which are small once the filter has converged

We chose the placements by running the model with each transform replaced by an exact one. With the masks above
no single transform costs more than 0.6 dB of the converged error power, and all five together cost about 2 dB
against exact transforms.

Replica and subtract
--------------------

For every bin the replica is a sum over the partitions ``p`` = 0 to ``P - 1``:

* ``Yr = sat(round(sum (Wr_p Xr_p - Wi_p Xi_p), 16), 16)``
* ``Yi = sat(round(sum (Wr_p Xi_p + Wi_p Xr_p), 16), 16)``

with ``W_p`` after the constraint correction (below) and ``X_p = X(b - p)``. Each product is 24 by 16 bits, the
sum of ``2P`` products needs 42 bits, and it is rounded once. ``Y`` goes to region Y at word ``bitrev6(k)``.

T2 leaves ``y2``, two times the replica. Words 32 to 63 hold samples 0 to 63 of the block, sample ``2i`` in the
real part of word ``32 + i``. The subtract pass forms

* ``y = (y2 + 1) >> 1``
* ``e = sat(d - y, 14)``

where ``d`` is the 12-bit ADC sample. The error region gets ``e << 2`` in both halves of words 32 to 63
(``e`` of sample ``2i`` in the real part of word ``32 + i``) and zeros in words 0 to 31. Two guard bits give
the first pass of T3 room for the rotation of a full-scale error.

Bin power
---------

The power of ``X(b)`` is ``q = min((Xr^2 + Xi^2) >> 8, 65535)``, unsigned 16 bits (``Xr^2`` alone for DC and
``Xi^2`` alone for Nyquist). The smoothed power is

* ``S' = q`` in the first block after initialisation or a clear,
* ``S' = S + ((q - S + 4) >> 3)`` otherwise, which stays within 0 to 65,535.

The gradient of a bin uses ``S`` as read, before this block's update. Random PAM16 gives a mean ``S`` of about
3,500 at DC and 160 at Nyquist, 13 dB apart, so DC and Nyquist keep separate fields (``{0, 0}`` bits 63:48 for DC,
``{3, 0}`` bits 63:48 for Nyquist).

Reciprocal
----------

The denominator is ``D = S + DELTA``, 17 bits unsigned, and a ``D`` of 0 is taken as 1. The reciprocal is
computed exactly as follows, in stages that can each take one cycle:

1. ``n`` is the count of leading zeros of ``D`` in 17 bits (0 to 16) and ``m = D << n``, so bit 16 of ``m`` is set.
2. The seed is ``y0 = T[m[15:10]]``, 16 bits unsigned, with ``T[i] = floor(2^23 / (129 + 2i) + 1/2)``
   (``recip_seed`` in ``ec_pkg``).
3. ``c = (2^33 - m * y0) >> 16``, a 17 by 16-bit product, ``c`` is 17 bits unsigned.
4. ``y1 = min((y0 * c + 2^15) >> 16, 65535)``, a 16 by 17-bit product.

Then ``1 / D = y1 * 2^(n - 32)`` with a relative error below ``2^-13.6`` for every ``D``.

Gradient
--------

The gradient of block ``b - 1`` for partition ``p`` uses ``E = E(b - 1)`` from region E and ``X = X(b - 1 - p)``
from u_xdl:

1. ``f = (STEP * y1 + 2^15) >> 16``, 16 bits unsigned, once per bin (once for DC and once for Nyquist).
2. ``a = round(E * f, 8)`` for each part of ``E``, which fits 24 bits.
3. ``g = a * conj(X)``: ``gr = ar Xr + ai Xi`` and ``gi = ai Xr - ar Xi``, 24 by 16-bit products, 41 bits.
   DC uses ``gr = ar Xr`` and Nyquist ``gi = ai Xi``.
4. ``G = sat(round(g, 16 - n), 24)``, a right shift of 0 to 16.

This is ``G = STEP/2^16 * E conj(X) / (S + DELTA) * 2^8`` in coefficient units, the normalised LMS step with
``mu = STEP / 2^16``. ``f`` and ``a`` are shared by the partitions of a bin.

Coefficient update
------------------

For each bin and partition the bin pass reads ``W_p`` and applies, in this order:

1. Constraint. For ``p = c(b - 1)``, when the constraint applies, ``W' = sat(W - (R << 6), 24)`` per part, with
   ``R`` the T5 result of block ``b - 1`` at the same word of region G. Otherwise ``W' = W``.
2. Replica. ``W'`` is used for ``Y``.
3. Leakage. ``V = W' - ((W' * LEAK + 2^23) >> 24)`` per part, a 24 by 16-bit product.
4. Update. ``W'' = sat(V + G, 24)`` per part. When the update does not apply, ``W'' = W'``.
5. ``W''`` is written back to u_coef. For ``p = c(b)`` the bin pass also writes
   ``sat(round(W'', 8), 16)`` per part to region G at word ``bitrev6(k)``, the input of T4.

The correction shift follows from the gains: T4 gives the taps of ``W / 256`` times 8, T5 keeps taps 64 to 127
and gives their spectrum times 4, so ``R`` is in units of ``W / 2^6``. The words of region G that the bin pass
reads for ``R`` are the words it overwrites with the T4 input, so each word is read before it is written.

Configuration
-------------

.. list-table:: Datapath configuration, taken from the snapshot at each block start
   :header-rows: 1

   * - Field
     - Width
     - Reset
     - Meaning
   * - ``STEP``
     - 16 unsigned
     - ``0x4000``
     - step size ``mu = STEP / 2^16``; 0 stops adaptation without stopping leakage
   * - ``LEAK``
     - 16 unsigned
     - ``0x0000``
     - leakage per block ``LEAK / 2^24``, at most 0.39%
   * - ``DELTA``
     - 16 unsigned
     - ``0x0010``
     - added to the bin power before the reciprocal, in units of ``S``
   * - ``ENABLE``
     - 1
     - 0
     - 1: u_usq gets ``e``; 0: u_usq gets ``sat(d, 14)``
   * - ``FREEZE``
     - 1
     - 0
     - 1: coefficients are written back unchanged
   * - ``CLEAR``
     - 1
     - 0
     - 1: the block clears every coefficient and restarts the bin power

``ENABLE`` selects only what goes to u_usq. The error region always gets ``d - y``, so the filter adapts while
its output is bypassed and can be enabled already converged. With ``FREEZE`` set the bin pass skips the
constraint, the leakage and the gradient, so ``W'' = W`` exactly and a readback is stable. The bin power, the
replica and all transforms go on. A block whose snapshot has ``CLEAR`` set reads every ``W`` as zero, so its
replica is zero, writes zeros back (and to region G), discards its gradient and sets ``S' = q``. The next
constraint then subtracts the transform of zero, which is zero. The block signals ``clear_done`` when its bin
pass has finished.

Start-up and restarts
---------------------

A start is the first block after initialisation or after a restart. With ``r`` the number of blocks since the
last start (``r = 0`` in the first block) and ``P = NUM_PARTITIONS``:

* the block writes zeros (with the correct tag) to u_usq while ``r < P``,
* the constraint applies when ``r >= 2`` and ``FREEZE`` is clear,
* the gradient and the leakage apply when ``r >= P``, ``FREEZE`` is clear and ``CLEAR`` is not set,
* the bin power restarts with ``S' = q`` only in the first block after initialisation or a clear.

For ``r >= P`` every spectrum that the block reads was written after the start: the replica uses
``X(b)`` to ``X(b - P + 1)``, and the gradient uses ``E(b - 1)`` and ``X(b - 1)`` to ``X(b - P)``. The only older
data is the old half of the first T1 input, which initialisation clears. After a restart it holds the copy that
the last load before the restart made, which the model keeps in the same way.

Initialisation clears u_coef, u_xdl, u_usq, u_txh and regions XA, XB, E and G before the first block. The
decimator runs from its reset. u_txh can be cleared through port B from address 0 upwards, one word a cycle,
starting within 19 cycles of the reset: u_dec's first write (address 0) lands after its latency plus 19 cycles
and every later write is 20 cycles behind the previous one, so the clear never overwrites a sample.

The rx side presents 0 and counts an underrun for every sample until its sample counter first reaches ``L``
after an rx reset, as well as for a tag mismatch or before initialisation is done.

Block alignment
---------------

Block ``b`` uses ADC samples ``64 b`` to ``64 b + 63``, counted from the first sample after the rx reset. It
loads the 64 decimated samples ``p(b) - 64`` to ``p(b) - 1``. ``p(b)`` is one less than the load's applied
pointer (see the schedule chapter), which in the first block after a start is the u_txh write pointer (the
count of samples that u_dec has delivered) captured at the block start. A sample with a negative index reads as
zero.

When rx_clk and sym_clk keep the nominal ratio 4:5 exactly, ``p(b) = 64 b + 64 + K`` with a constant offset
``K`` set by the clock phases, the reset release times and the pipeline depths. The model takes ``K`` as a
parameter (``--offset``). A slip of +1 (the pointer advanced by 65) adds 1 to ``K`` for that block and every later
one, and a slip of -1 subtracts 1. The schedule chapter derives ``p(b)`` from the load's applied pointer, which moves by
exactly 64 per block unless the clocks drift by two samples. The model also takes an explicit list of ``p(b)``. With ``K`` the tap-0
sample of the replica for ADC sample ``n`` is decimated sample ``n + K``, so an echo path that starts
``k`` samples after that lands on tap ``k``.

Convergence
-----------

We checked the arithmetic on a 120-tap echo path with ``P = 2``: an echo that decays over about 18 samples and
rings, with a weak reflection near tap 70, scaled to an echo of 52.9 dB (about 440 LSB RMS) at the ADC. Gaussian
noise of 0.5 LSB RMS and the rounding to 12 bits put the noise floor 57.7 dB below the echo. The time-domain
reference is a floating-point sample-by-sample NLMS of the same length (128 taps, ``mu = 0.5``). Both see the same
decimated transmit samples and the same ADC samples. The table comes from ``python3 model/ec_model.py --blocks 160``
with the reset values of STEP and DELTA and the ERLE taken as the ratio of ADC power to error power.

.. list-table:: ERLE over 16-block windows, P = 2
   :header-rows: 1

   * - Blocks
     - Model ERLE (dB)
     - NLMS reference ERLE (dB)
   * - 0 to 15
     - 4.4
     - 14.8
   * - 16 to 31
     - 25.3
     - 32.3
   * - 32 to 47
     - 43.0
     - 41.1
   * - 48 to 63
     - 51.7
     - 47.7
   * - 64 to 79
     - 51.7
     - 51.0
   * - 96 to 111
     - 52.2
     - 55.6
   * - 144 to 159
     - 53.1
     - 57.0

The model reaches 51 dB within 50 blocks (0.53 ms) and settles at 52 to 53 dB, about 5 dB above the noise floor.
The reference converges more slowly at first and then reaches the floor. About 2 dB of the gap is the rounding
inside the five transforms, measured by replacing them with exact ones. The rest is the rounding of the replica
to whole ADC LSBs and the gradient noise of the block update. Other runs of the same command:

* ``--partitions 1 --taps 60 --blocks 96``: 52.0 dB after 80 blocks (reference 54.8 dB).
* ``--partitions 3 --taps 180 --blocks 96``: 50.6 dB after 80 blocks (reference 46.0 dB).
* ``--low-pass --gain 0.08 --blocks 64``: codes of level -3 to 3 held for 160 symbols give a transmit spectrum
  with a null at Nyquist and bin powers of about 20,000 at DC and 66 at Nyquist. The model reaches 47.7 dB
  (reference 37.3 dB).
* ``--step 0x2000``: 53.5 dB, reached after about 110 blocks.

The formats are sized for a scrambled PAM16 transmitter, whose spectrum is white before the decimator. A
transmitter that stays near one extreme level for many symbols (for example a code that walks by one step at
a time) saturates the decimator output, T1 and the bin power (``|X|`` above 4,096 in a bin), and the filter
does not converge. We do not cover such input.

Reference model
---------------

``model/ec_model.py`` runs the datapath block by block. It keeps the contents of u_coef, u_xdl and the bank
regions from block to block, so that the rules for the first blocks after a start, a restart (``run(...,
restarts=[...])``), ``FREEZE`` and ``CLEAR`` (a configuration per block) come out as the RTL must produce them.
It returns for every ADC sample the word written to u_usq. The value on ``us_data`` when ADC sample ``n``
arrives is that word for sample ``n - L``, or 0 while ``n < L``.

``model/gen_cases.py`` writes the testbench cases in ``tests/cases`` from the model. The testbench runs rx_clk
and sym_clk at exactly 4:5, so that ``K`` stays constant, and starts the ADC samples so that initialisation is
done before block 0 starts. ``K`` then follows from the cycle in which u_dec's reset is released, the decimator
latency, the synchronizer delay of the ADC write pointer and the cycle in which u_seq captures the pointer. The
generator takes ``K`` (``--offset``) and the edge at which u_dec takes its first word, and writes both into the
header of every file.

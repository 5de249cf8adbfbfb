=====================================================
39 Release 4.1 from a clean checkout
=====================================================

Run 39 rebuilds release 4.1's layouts from clean clones of the repository, each with an empty build folder,
and signs them off with the release bars at both grades, the two configurations of an outline side by side
at six threads and the outlines one after the other::

    git clone ... && ln -s /var/cache/... build            # empty build folder
    make final fill THREADS=4 [OUTLINE=compact]
    make signoff SIGNOFF_ARGS=--release THREADS=4 [OUTLINE=compact] SIGNOFF_THREADS=6
    make handoff

The lines of both logs and of the own checks are in ``runs/39_signoff_excerpt.txt``.

Released outline
----------------

The clone of commit 8a4d02d built the released outline's layout C of run 38 again, with the same final DEF
(MD5 0f19c5d25d96317fc577262eee2c2871) and filled DEF (d9581eac599e2cadac7d22e52bf40aa7). Sign-off took 43
minutes for both grades, the own checks 17 more.

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard grade
     - Fast grade
   * - verdict
     - SIGNOFF PASS, 30 checks, release bars
     - SIGNOFF PASS, 30 checks, release bars
   * - setup, func and capture; shift
     - +0.973 ns; +3.341 ns
     - +0.216 ns; +2.641 ns
   * - hold, fast corner
     - +0.041 ns
     - +0.041 ns
   * - power
     - 54.487 mW (limit 63.081)
     - 59.786 mW (limit 69.389)
   * - static IR drop, VDD and VSS
     - 0.067%, 0.039%
     - 0.069%, 0.041%
   * - record
     - every figure within 2% of run 38's
     - the same
   * - own checks; ``make handoff``
     - PASS at both grades; PASS (LEF with 159 of 159 pins as in release 1.1's table, Liberty and grade checks)
     -

The commits after 8a4d02d leave the released outline's flow as it was or move nothing on it: with the flow
of commit 7b8458b the working build folder built the same final and filled DEF again.

Compact outline
---------------

The clone of commit 7b8458b built the compact outline's layout E of run 38 again, with the same final DEF
(MD5 373df9b7fe44588ee9573283496ae1c7) and filled DEF (b1f706ae337020b0a77eb0ab6869790f). It was then brought
to commit 31f110d, which adds only layout E's recorded figures, and signed off there; no stage was redone.
Sign-off took 44 minutes for both grades, the own checks 17 more.

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard grade
     - Fast grade
   * - verdict
     - SIGNOFF PASS, 30 checks, release bars
     - SIGNOFF PASS, 30 checks, release bars
   * - setup, func and capture; shift
     - +1.105 ns; +2.902 ns
     - +0.348 ns; +2.202 ns
   * - hold, fast corner
     - +0.062 ns
     - +0.062 ns
   * - power (goal)
     - 53.756 mW (54.461)
     - 58.977 mW (59.777)
   * - static IR drop, VDD and VSS
     - 0.047%, 0.042%
     - 0.052%, 0.046%
   * - record
     - every figure within 2% of run 38's
     - the same
   * - own checks; ``make handoff OUTLINE=compact``
     - PASS at both grades, check-spares with 6,363 of 6,363 registers in reach; PASS (LEF with 159 of 159
       pins as in the compact table, Liberty and grade checks)
     -

Not run
-------

- The density configurations, the fill-aware view, ``make fill-extraction``, the one-edge bound and the
  metal-only ECO trial on release 4.1's layouts.

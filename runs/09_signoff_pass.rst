=====================
09 Sign-off passes
=====================

With the pending list empty, ``make signoff`` ran again on the layout of run 08 (RTL of commit b30e20d,
flow of commit 840041b), with no change to the layout. The verdict was ``SIGNOFF PASS``: 30 checks
passed, ``record`` among them (18 of 18 figures within 2% of ``runs/signoff.csv``), and frozen, rebuilt,
levels and faults had nothing to judge. DRC took 1,510 s. The own checks (clock insertion and skew in
every mode, scan chains, scan shift through every chain, the clock controllers on the routed netlist,
unknown outputs after reset and utilization) all passed, so ``make signoff`` exited 0. The verdict lines
are kept in ``09_signoff_excerpt.txt``.

The figures are those of run 08. What was not run: DRC's density rules (sign-off notes that density was
not checked), and IR drop from real supply pads, since sign-off fed each rail at its TopMetal1 pins.

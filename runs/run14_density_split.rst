===========================================
Run 14: density under its own configuration
===========================================

The block's configurations (``triangulum.toml`` and
``triangulum_eco_freeze.toml``) went back to the sign-off command's block
default for DRC, without the kit's density rules, and two configurations
of their own (``triangulum_density.toml`` and
``triangulum_eco_freeze_density.toml``) judge the density rules on each
filled GDS with ``--only drc``. The ``TM2.c`` row of ``signoff/pending``
names those two configurations alone.

The layouts were built in one checkout with an empty build folder by
``make final eco-layout eco-synth`` from the sources of commit a0d6279,
which commit 6775894 leaves as they are, in 15 min on four threads. They
are those of run 13 bit for bit: release 1.0's final netlist
3675f74d1ba0 and final database 6c5055aec589, the ECO netlist
4539070dd369. The sign-off command then ran under each changed
configuration of commit 6775894. The record check compared every figure
with ``runs/signoff.csv`` and found them equal, so the figures of run 13
stand. The verdict lines:

.. code-block:: text

   signoff 1.6d: triangulum (block, ihp-sg13g2); logs in build/signoff/triangulum
   PASS  drc          3 of 3 items passed, 870 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS triangulum: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff 1.6d: triangulum_eco_freeze (block, ihp-sg13g2); logs in build/signoff/triangulum_eco_freeze
   PASS  frozen       7 of 7 items passed, 392 s
   PASS  drc          3 of 3 items passed, 1021 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS triangulum_eco_freeze: 31 passed; not applicable: rebuilt, levels, faults

   signoff 1.6d: triangulum_density (block, ihp-sg13g2); logs in build/signoff/triangulum_density
   OPEN  drc          3 of 4 items passed, 798 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1828.32, 457.38) in triangulum [open: tool: ...]
   SIGNOFF PARTIAL triangulum_density (not signed off): 0 passed; open: drc; not run: lock, design, ...

   signoff 1.6d: triangulum_eco_freeze_density (block, ihp-sg13g2); logs in build/signoff/triangulum_eco_freeze_density
   OPEN  drc          3 of 4 items passed, 800 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1828.32, 457.38) in triangulum [open: tool: ...]
   SIGNOFF PARTIAL triangulum_eco_freeze_density (not signed off): 0 passed; open: drc; not run: lock, design, ...

Both block configurations give SIGNOFF PASS. Under each density
configuration the deck ran 590 rules with the density rules, the GDS
matched the database, and every density rule passed but ``TM2.c``, which
is open on the pending row (PARTIAL, since ``--only`` leaves the other
checks out). ``make views`` on release 1.0's layout wrote its views and
read them back; the stream holds no shape on TopMetal2 ("stream with top
cell triangulum of 3656.64 by 914.76 um, 334 cells, 40 layers"), as the
ECO layout's did in run 13.

Not run here: the project's own checks other than the views of release
1.0 (the layouts are those of run 13, on which they passed), and CI.

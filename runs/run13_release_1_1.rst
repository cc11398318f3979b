=====================================
Run 13: release 1.1
=====================================

Commit 127f410, which takes the density fill off TopMetal2, was cloned
into an empty folder beside the locked limits, with an empty build
folder, and ``make signoff SIGNOFF_ARGS=--record`` was run as one command
on four threads. It took 74 min. The lines of the sign-off command are in
``run13_signoff_report.txt``.

Release 1.0 was rebuilt bit for bit (final netlist 3675f74d1ba0, final
database 6c5055aec589), and the ECO gave the netlist and database of
runs 11 and 12. Every figure of both sign-off reports equals run 12's but
``drc_violations``, and the recorded figures in ``runs/signoff.csv`` did
not change. The verdicts:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 1124 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1828.32, 457.38) in triangulum [open: tool: ...]
   SIGNOFF OPEN triangulum (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed, 298 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF OPEN triangulum_eco_freeze (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
   signoff: 0 of 2 releases failed

The only open item is the kit's global TopMetal2 density rule, on both
layouts, which stands in ``signoff/pending``. TopMetal2 belongs to the
chip grid, so the block draws nothing on it; every other density rule,
lvs and every other check passed. The read-back of the hand-off GDS
(40 layers) found no shape on TopMetal2, and every own check passed on
both layouts. The views' manifest is of commit 127f410.

===================
Run 16: release 1.2
===================

Commit d9bf064 was cloned into an empty folder beside the locked limits,
with an empty build folder, and ``make signoff SIGNOFF_ARGS=--record``
was run as one command. Release 1.0 and its ECO ran one after the other
on four threads, and the two-lane derivative beside them on four more.
It took 109 min. The verdict of each configuration and the summary line
of each own check are in ``run16_signoff_report.txt``.

.. code-block:: text

   SIGNOFF PASS triangulum: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS triangulum_eco_freeze: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS triangulum_two_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  drc          3 of 4 items passed        (each of the three density configurations)
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: tool: ...]
   signoff-release: 0 steps failed
   signoff-eco: 0 steps failed
   signoff-two-lane: 0 steps failed
   signoff: 0 of 3 levels failed

The layouts are those of the earlier runs bit for bit, as the table
shows, and the figures that the run recorded in ``runs/signoff.csv``
equal those committed before it.

=================== ================== ================== ================
Layout              Final netlist      Final database     Earlier run
=================== ================== ================== ================
Release 1.0         3675f74d1ba0       6c5055aec589       13
ECO, release 1.1    4539070dd369                          13
Two-lane derivative 1f04eaa71e26       37139276d251       15
=================== ================== ================== ================

Every own check passed on each layout: the floorplan check (51.8% for the
block; 52.6% for the derivative with its region checks), the equivalence
of the placed and routed netlists with their RTL (the ECO netlist with the
patched RTL), scan shift through all eight chains (9 passed), the
four-state run after reset (5 passed), the clock check at both corners in
every mode, the handover bench over 101 offsets at both corners, the
worst paths, and the hand-off views with their read-back, which found no
shape on TopMetal2 in any of the three streams. The power configurations
gave 69.4 mW for the ECO layout and 87.0 mW for the derivative in mode N.

Not run here: CI, which passed on commit 3b25cf8 (17 min 24 s), whose code
d9bf064 keeps.

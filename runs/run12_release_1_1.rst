=====================================
Run 12: release 1.1
=====================================

Commit 51ce021 was cloned into an empty folder beside the locked limits,
with an empty build folder, and ``make signoff SIGNOFF_ARGS=--record`` was
run as one command on four threads. It took 71 min. The lines of the
sign-off command are in ``run12_signoff_report.txt``.

Release 1.0
===========

The first part rebuilt release 1.0 from the RTL. The final netlist has
the SHA-256 of runs 8 to 10 (3675f74d1ba0) and the final database that
of run 10's build (6c5055aec589), so the release rebuilds bit for bit.
Only its GDS differs, by the density fill. The sign-off command gave
SIGNOFF PASS with 29 checks, density in drc included, and every own check
passed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1472 s
   SIGNOFF PASS triangulum: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff-release: 0 steps failed

Release 1.1
===========

The second part made the ECO on that database (the same ECO netlist,
4539070dd369, and database as in the working build of run 11), proved
the ECO netlist equal to the patched RTL, and ran the sign-off command
under ``triangulum_eco_freeze.toml`` with its frozen table and goals:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 260 s
   PASS  mutants      2 of 2 items passed, 1349 s
   PASS  drc          3 of 3 items passed, 1373 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS triangulum_eco_freeze: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff-eco: 0 steps failed
   signoff: 0 of 2 releases failed

The figures of the ECO layout are those of run 11's second sign-off run,
with the frozen check now passing: setup +0.087 ns (func_w, slow), +2.006
ns (func_n) and +1.599 ns (shift), hold +0.257 / +0.079 ns (slow / fast),
8 cells added, 0 moved, 31 nets rerouted, 90.8 mW in mode W and 69.4 mW
in mode N, and a static drop of 0.099% (VDD). The mutants check caught 28
of 30 and 17 of 20 in both releases, with the survivors of release 1.0
(18, 23, 101, 102 and 107). Coverage of the patched RTL was 99.58% of
lines and 97.74% of branches.

The own checks on the ECO layout all passed: the floorplan check (8
chains of 807, 807, 807, 806, 806, 807, 806 and 806 flops), scan shift
on every chain, the four-state run, the clock check at both corners
(insertion 2.377 / 1.040 ns, skew 0.312 / 0.135 ns in mode W), the
handover bench (shortest phase 3.528 ns, longest handover 42.345 ns,
no timing-check violation), the worst paths, and the hand-off views,
written and read back.

What was not compared
=====================

The run wrote its figures to ``runs/signoff.csv`` (the release's rows
and the new rows of the ECO), so its record check printed N/A, not a
comparison. Later runs are compared with these rows. The extra rules of
the kit's DRC deck were not run, as in every run since run 5.

Fill on TopMetal2
=================

The GDS of this run carried density fill on TopMetal2 as well (31,527
boxes, 47% of the die), although TopMetal2 belongs to the chip grid,
which runs over the block and joins its TopMetal1 straps. The SIGNOFF
PASS of this run rests on that fill for the rule TM2.c. Commit 127f410
takes the fill off TopMetal2, and run 13 gives the verdict of release
1.1.

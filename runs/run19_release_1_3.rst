===================
Run 19: release 1.3
===================

Run 19 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 0903e95 beside the locked limits, with an empty build folder, on
four threads a sign-off run and two a density run. It started at 14:06
UTC. The code is that of commit d0ed4ca, with the three fixes of the own
checks that failed in run 18; commit 0903e95 adds documents only. The
lines of each verdict and own check are in ``run19_signoff_report.txt``.

This record was written at 17:35 UTC, while the run went on: every part
had ended but the density run of release 1.1, which started at 16:32
(see Density runs below). The derivative's line ended at 17:13 and the
ECO of release 1.1 with its own checks at about 17:25.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS triangulum: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS triangulum_eco_freeze: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS triangulum_two_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS triangulum_two_lane_eco_alarm: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PARTIAL triangulum_two_lane_power_n (not signed off): 2 passed
   SIGNOFF PARTIAL triangulum_two_lane_power_shift (not signed off): 2 passed
   OPEN  drc  3 of 4 items passed (triangulum_density, triangulum_two_lane_density,
              triangulum_two_lane_eco_alarm_density): rule/TM2.c, pending (tool)
   SIGNOFF PARTIAL triangulum_eco_freeze_power_n (not signed off): 2 passed
   signoff-release: 0 steps failed
   eco-checks: 0 steps failed
   signoff-two-lane: 0 steps failed
   signoff-alarm: 0 steps failed

The equivalence checker proved the placed and routed netlists of the base
equal to the derivative's RTL and the alarm ECO's netlist equal to the
patched RTL (``Verdict: EQUIVALENT (exit 0)`` each), and the ECO netlist
of release 1.1 equal to its patched RTL.

Layouts
=======

The netlists and databases are those of run 18 byte for byte, and release
1.0's are those of runs 13 and 16. The GDS files differ from run 18's only
in the dates of their library and cell headers (a comparison of every
record with those two kinds left out, on all three streams).

==================== ============== ============== ===================
Layout               Final netlist  Final database Same as
==================== ============== ============== ===================
Release 1.0          3675f74d1ba0   6c5055aec589   runs 13, 16, 18
Base with spares     aee1c8b9db60   b92af32d955f   run 18
Alarm ECO            c83739ccd811   0e089b72f5bd   run 18
==================== ============== ============== ===================

(SHA-256, first twelve digits.)

Figures of release 1.3
======================

============================== ================== ==================
Figure                         Base with spares   Alarm ECO
============================== ================== ==================
Setup slack, sign-off, func_w  +0.379 ns          +0.377 ns
Hold slack, sign-off, fast     +0.076 ns          +0.076 ns
Power, mode W, typical         114.95 mW          114.95 mW
Static drop, mode W            0.099%             0.099%
Power, mode N, typical         87.94 mW           not run
Power, scan-mode window        13.19 mW           not run
Power while every chain shifts 34.40 mW (own)     not run
Wire length                    4.935 m            4.945 m
clk_core insertion, slow W / N 2.102 / 2.100 ns   same tree
clk_core insertion, fast W / N 0.904 / 0.903 ns   same tree
clk_core skew, slow / fast     0.323 / 0.147 ns   same tree
Start utilization              52.6%              52.6%
Farthest register from spares  148.4 um           148.4 um
Spares used by an ECO          0                  32
Cells added, removed, moved    n/a                0, 0, 0
Nets rerouted                  n/a                68 (goal <= 134)
============================== ================== ==================

Own checks
==========

Every own check passed on all four layouts. On the two derivative
layouts: the floorplan check with its spare checks (reach 148.4 um;
spare_wiring 0 spares used on the base, 32 on the ECO), scan shift
through all eight chains (9 passed; 7,722 scan flops), the four-state run
(5 passed), the clock check at both corners in every mode, the handover
bench over 101 offsets at both corners, the worst paths, and the hand-off
views with their read-back (the func_w views met setup by 0.308 ns at the
slow corner and hold by 0.076 ns at the fast one; clock to output is
shorter at the fast corner on all 43 outputs). On the base also
``make power-shift``: 34.40 mW while every chain shifts, drop 0.097% on
VDD and 0.080% on VSS. Release 1.0 and the ECO of release 1.1 passed the
same own checks as in run 16.

Density runs
============

Each density configuration ran the kit's whole deck (862 rules, extra
rules included). On release 1.0, the base with spares and the alarm ECO
it found nothing but TM2.c, which stays pending as a 'tool:' row; the
command still judges the die's rule on the block. They took 8,361 s,
10,433 s and 10,479 s.

They were slower than in the runs of commit 26ae553 (63 to 76 min at four
threads), because at two threads the sign-off command runs the extra rules
as one deck on one core; at three threads or more it splits them into six
parts run side by side (seen in its drc folder as extra0 to extra5). Since
``make signoff`` waits for release 1.0's density run before it starts the
ECO of release 1.1, the ECO's density run started only at 16:32, and it
had not ended when this record was written.

As a stand-in for that run, the same configuration
(``triangulum_eco_freeze_density``) was run by hand at four threads, in a
folder of its own, on the ECO layout of release 1.1 from an earlier build
of the same code. Its final netlist (4539070dd369) and database
(5645c861df2f) are run 19's, and its GDS equals run 19's but for the
header dates. It ran 862 rules in 3,638 s and found nothing but TM2.c
(``OPEN drc 3 of 4 items passed``, TM2.c pending).

A later commit changes the schedule of ``make signoff``: the density runs
take three threads, and release 1.0's density run is waited for after the ECO
of release 1.1, so that a whole ``make signoff`` should end in about two
and a half hours. That schedule has not run yet.

Probe: antennas without diode credit
====================================

A stricter copy of the kit's antenna deck (the edit that the sign-off
command's help gives under the topic closing, for antennas that the kit's
deck passes because a higher metal joins the driver) ran on the GDS of the base with spares and of the alarm ECO
of this run (about 20 minutes each, one core). It gave no marker on
either. It was not seen to fail on a bad input, so its zero is weak
evidence; it is a probe and not one of the project's checks.

Not run here: CI, which is run on the commit that lands this record.

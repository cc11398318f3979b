==================================
Run 18: release 1.3 make signoff
==================================

Run 18 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit 5323b49 beside the locked limits, with an empty build folder, on
four threads a sign-off run and two a density run. It started at 09:18
UTC. A first attempt at commit ba392de had been ended by the machine's
memory (the derivative's sign-off process was killed in its macros
check, with two whole sign-off runs and two density runs of the whole
deck side by side); the density runs then took two threads and the
machine gained a swap file.

This record was written while the run went on (10:40 UTC): release 1.0,
the base with spares and the alarm ECO had their sign-off verdicts and
most own checks, and the ECO of release 1.1 and the four density runs
had not ended.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS triangulum: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS triangulum_two_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PARTIAL triangulum_two_lane_power_n (not signed off): 2 passed
   SIGNOFF PARTIAL triangulum_two_lane_power_shift (not signed off): 2 passed
   SIGNOFF PASS triangulum_two_lane_eco_alarm: 30 passed; not applicable: rebuilt, levels, faults, record

The equivalence checker proved the ECO netlist equal to the patched RTL
(``Verdict: EQUIVALENT (exit 0)``). The table gives the figures of the
two derivative layouts.

============================== ================== ==================
Figure                         Base with spares   Alarm ECO
============================== ================== ==================
Setup slack, sign-off          +0.379 ns          +0.377 ns
Hold slack, sign-off           +0.076 ns          +0.076 ns
Power, mode W, typical         114.95 mW          114.95 mW
Power, mode N, typical         87.94 mW           not run
Power, scan-mode window        13.19 mW           not run
Wire length                    4.935 m            4.945 m
clk_core insertion, slow, W    2.102 ns           same tree
Farthest register from spares  148.4 um           148.4 um
============================== ================== ==================

Own checks that failed
======================

* ``views`` on both derivative layouts: the read-back of the timing
  views stopped on ``[WARNING STA-0106] NULL stands for nothing``, one
  line for each spare gate output, which has no net and stands in the
  SPEF as NULL; setup and hold of the views were met (func_w slow 0.308
  and 0.253 ns). Commit c52d843 lists the warning as harmless; with it
  the read-back of run 18's views of the base passed every step.
* ``power-shift`` on the base: the derivative's make took the block's
  activity path from the environment (``?=``), so the simulator wrote no
  activity. Commit a7c0966 sets the path with ``:=``; rerun on run 18's
  base it passed: 99.9% of pins with activity, ``clk_core`` at 40.000 ns,
  34.40 mW while every chain shifts, drop 0.097% on VDD and 0.080% on VSS.
* ``scan-shift`` on the alarm ECO layout: chains 0 and 2 and 1,354 flops
  failed, first at ``spare_monitor_sdfrbp_1_0 has 2 scan outputs
  connected``. The ECO takes the complement of a count flop from Q_N
  beside its chain link on Q, and the script's trace takes a second
  loaded output for a fork of the chain, so the shift it compared is not
  the chain's order. Commit d0ed4ca follows the output that reaches the
  next scan input; rerun on run 18's ECO layout all eight chains shifted
  (7,722 of 7,722 scan flops), and both faults of scan-shift-bad were
  still found.

The three reruns were made by hand on the files of run 18 with the later
commits, not by a make signoff, so release 1.3 still needs one clean run
of the code of commit d0ed4ca or later.

Every other own check that had ended passed: the floorplan check with
its spare checks on both layouts (spare_wiring: 32 spares used by the
ECO), the four-state run, the clock check, the handover bench and the
worst paths, and on release 1.0 all of them.

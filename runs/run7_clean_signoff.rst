=========================================================
Run 7: make signoff from a clean checkout
=========================================================

Commit fc5a836 (the RTL of run 6 with the MAC pass listed under
[[retimed]], and the limits with the die-area goal) was cloned into an
empty folder with an empty ``build/``, and ``make signoff`` was run as one
command, on four threads. It rebuilt every stage from synthesis to GDS,
ran the sign-off command over all checks and then the project's own
checks. The wall time was 23 min (synthesis to GDS about 8 min, the
sign-off command 18 min, the own checks the rest).

The layout came out bit for bit as in run 6: the final netlist has the
same SHA-256 (437f023a3743), and every sign-off figure is the same.

Sign-off
========

The sign-off command passed every check that had something to judge.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1020 s
   PASS  mutants      2 of 2 items passed, 1093 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS triangulum: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check was not applicable in that folder, which holds no copy of
the locked limits beside the checkout. The file in ``signoff/`` is the
locked one unchanged (``signoff lock`` passes in the working checkout).
The rtl check passed with the whole MAC pass under [[retimed]]: 757 of
20,400 compare points rest on 20,000 random cycles. That entry is the
stop-gap that run 8 replaces.

Own checks
==========

Every own check passed but one, the handover bench, which reported
three timing-check violations at each corner.

=================== ======================================================
Check               Result
=================== ======================================================
check-floorplan     11 of 11 (die 3656.64 x 914.76 um, 52.0%)
equivalence         EQUIVALENT, placed and routed netlists
scan-shift          9 of 9, chains of 814 and 815 flops
xcheck              5 of 5
clock-check         insertion 2.018 / 2.030 ns, skew 0.367 ns, clk_ring
                    0.020 ns
handover            every figure within its limit, 3 timing-check
                    violations at each corner
=================== ======================================================

The violations were the low-phase width checks of the three synchronizer
second stages of the clock mux, at 203 and 224 ps after time 0. The bench
raised each source clock at time 0, so the first low phase at those clock
pins lasted only the path delay from the port. The bench now starts each
source with a whole low phase (commit 12d3833), and on this layout the
handover then passes at both corners with no violation.

Worst paths
===========

``make worst-paths`` lists the 20 worst func_w setup endpoints at the slow
corner on this layout, with the flow's own extraction, which reads 0.12 ns
more slack than the sign-off command (0.262 against 0.139 ns at the
worst). Every one of the 20 is a read of a south macro captured in the
middle of the core.

=========================== ======== ============== ====================
Start                       Paths    Slack (ns)     Distance to capture
=========================== ======== ============== ====================
CB2 and CB3 read data       17       0.262 to 0.414 1.36 to 1.74 mm
HB1 read data               3        0.332 to 0.407 0.73 to 0.86 mm
=========================== ======== ============== ====================

The coefficient macros CB2 and CB3 stand at the east end of the south
edge (x = 2862 um), and their capture registers ``u_coef/read_data`` sit
at x = 1233 to 1642 um, beside the lane that reads them. On the worst
path the macro's clock pin sees the edge at 1.73 ns, its clock-to-output
at the slow corner takes 5.45 ns, and a chain of a buffer and six
inverters carries the bit about 1.7 mm west in 1.03 ns to the capture
flop. This is where the margin
of the block lies: a change that moves the lane east, or that adds logic
between the macro and ``read_data``, spends it first. The worst path of
the sign-off command is of the same kind (CB2 to ``read_data[107]``,
+0.139 ns).

======================================================
Run 24: the own checks on the routed-timing extraction
======================================================

Since run 22 the flow times each routed and ECO layout on the extraction
of its own stage (``routed-timing``, ``eco-timing``, ``alarm-timing``),
which extracts the DEF as sign-off does and scales the capacitance to
112% at the slow corner and 88% at the fast corner. The clock check, the
handover bench, the worst paths and the power in shift still extracted
the final layout by themselves with the router's extractor, and read that
nominal extraction at both corners. The low-power level also named its
gated handover leaf by hand. This change moves the four checks onto the
stage's files and finds the gated leaf by timing. No layout changed. The
checks were run again on the layouts of run 23 (commit c2b53ef) with the
scripts of commit 19b64b8.

Cause
=====

The router's nominal extraction, read at both corners, is the reading
that run 22 found 0.26 ns too good on setup ("Run 22: the flow's routed
timing and sign-off"). On the clock nets it also reads far less
resistance than the stage's extraction. Over the 1,390 clock tree nets of
the low-power layout the stage's nominal file holds 4.5 times the total
resistance and 6% less capacitance than the router's. The split between
cut resistance and wire resistance was not traced. The clock latencies
of the old reading were therefore too short, by 4% at the slow corner
and 8% at the fast corner on the low-power layout.

The hand-named gated leaf was the shortest by timing on the old reading
at the slow corner alone. At the fast corner the shortest gated leaf was
another flop, ``out_sum[44]`` of the butterfly, which the bench did not
measure.

Change
======

* Each check reads the stage's file of its corner from
  ``$(FLOW_DIR)/extracted`` (``EXTRACTED_DIR``). The clock check and the
  handover bench read ``slow.spef`` and ``fast.spef``, the worst paths
  ``slow.spef`` and the power in shift, which is timed at the typical
  corner, ``nominal.spef``. On the ECO layouts ``FLOW_DIR`` points at
  ``build/eco`` and ``build/alarm``, whose ``extracted`` folders the ECO
  stages write. The pulse budget moved with the handover bench, whose
  reading it lists.
* Each target names its files as prerequisites. A missing file fails the
  target before any tool starts, with a line that names the stage that
  writes it. The targets are phony, so every call runs on the files as
  they stand.
* A layout run now fails where the timer warns that a parasitics file
  names nets or pins that the layout lacks (``tools/log_check.sh``). The
  stage's files are read into the final database, which holds the same
  nets since fill is placed after the stage. Given the files of another
  layout, the power in shift and the fast corner of the clock check
  passed their own figures, and only this rule failed them.
* The faulty copies of the clock check are routed again in the session,
  so they are still extracted there, and their capacitance is scaled for
  the corner as the stage scales it.
* The handover bench times the high phase of ``clk_core`` in mode W at
  every register clock pin behind a clock gate of the core, at each
  corner, and cuts out the shortest at that corner. Each corner has a
  cut-out and a simulation of its own. A layout with gates in the core
  and no register behind them fails. A layout without gates writes empty
  leaf files and is measured as before. ``HANDOVER_GATED_LEAF`` is gone
  from the Makefile and from the low-power settings.
* The high-phase and gate procedures of the pulse budget moved to
  ``scripts/clock_phases.tcl``, which the handover bench also reads.

Before and after
================

The low-power layout's figures are given below. The bench's gated leaf
was the hand-named one before (``g_lane_exponent[1].g_built.
lane_xg_exponent_held[2]``, behind the east lane's pipeline gate) and the
queried one after. The worst setup slack of func_w is read at the slow
corner. Sign-off read +0.074 ns.

=============================== ======== ======== ======== ========
Figure (low-power layout)       Slow     Slow     Fast     Fast
                                before   after    before   after
=============================== ======== ======== ======== ========
Handover, mux output high, ns   3.559    3.556    3.564    3.566
Handover, MODE flop high, ns    3.553    3.551    3.565    3.571
Handover, gated flop high, ns   3.517    3.516    3.552    3.559
Gated leaf by timing, ns        3.5203   3.5218   3.5520   3.5599
Clock insertion func_w, ns      2.543    2.653    1.091    1.174
Clock skew func_w, ns           0.421    0.432    0.177    0.217
Worst setup func_w, ns          +0.331   +0.073   n/a      n/a
=============================== ======== ======== ======== ========

The gated leaf by timing is that of the pulse budget before and of the
bench's query after. After the change it is ``out_sum[47]`` of the
butterfly at the slow corner and ``out_sum[44]`` at the fast corner, both
behind ``u_core/u_engine/u_gate_stage5/u_cell``. The hand-named flop,
simulated on the new extraction, reads 3.520 ns at the slow corner and
3.558 ns at the fast corner, so at the fast corner it simulates 1 ps
shorter than the queried flop, which times 0.2 ps shorter. The binding
corner is the slow one, where the query's flop is also the bench's
shortest of the two.

The power in shift, at the typical corner, is given below.

=============================== ======== ========
Figure (low-power layout)       Before   After
=============================== ======== ========
Total power in shift, mW        37.756   37.574
Supply drop VDD, %              0.1046   0.1026
Supply drop VSS, %              0.0890   0.0887
=============================== ======== ========

The other four layouts of run 23 are given below at the slow corner. The
handover figure is the shorter high phase of the mux output and the MODE
flop, since these levels have no gates in the core.

=================== ============= ============= ============= ===========
Layout              Handover, ns  Insertion, ns Skew, ns      Worst, ns
                    before/after  before/after  before/after  before/after
=================== ============= ============= ============= ===========
Release 1.0         3.528/3.530   2.377/2.556   0.312/0.372   0.261/0.089
Release 1.1, ECO    3.528/3.530   2.377/2.556   0.312/0.373   0.261/0.089
Two-lane base       3.540/3.548   2.102/2.213   0.323/0.381   0.440/0.378
Release 1.3, alarm  3.540/3.548   2.102/2.213   0.323/0.381   0.436/0.376
=================== ============= ============= ============= ===========

The worst paths now read the slacks of the flow's stage on every layout,
and those are within 2 ps of sign-off (+0.087, +0.087, +0.379 and +0.377
ns). On the two-lane base the power in shift went from 34.396 to
34.156 mW. The clock insertion rose by 0.07 to 0.18 ns and the skew by
up to 0.07 ns, all within the limits of 3.000 ns and 0.600 ns. Every
handover figure stays at or above 3.5 ns. The shortest is the gated flop
of the low-power layout at the slow corner, 3.516 ns, 16 ps above the
limit.

Faults
======

Each changed check failed on a bad input. With ``EXTRACTED_DIR`` pointing
at an empty folder, the clock check, the handover bench, the worst
paths, the power in shift and the pulse budget each stopped before any
tool ran. With the two-lane base's files read into the low-power layout,
all four checks failed, the power in shift and the fast corner of the
clock check on the warnings of the parasitics reading alone. With the gated pins of a copy of ``scripts/handover.tcl`` made
empty, the low-power run failed with "41 clock gates in the core and no
register clock pin behind them". ``make handover-bad`` (low-power and
two-lane base), ``make clock-check-gated-bad`` (low-power), ``make
clock-check-bad`` (two-lane base) and ``make power-shift-bad``
(low-power) found their faults.

What was not run
================

The activity of the power in shift was not simulated again. The run 23
file was read, because ``power-shift`` would have rebuilt the layout
from its stages. ``make clock-check-bad`` fails on the low-power layout
because its sink ``u_core/u_pass/u_coef/port_data[0][0]`` does not exist
there. The error comes before any extraction, so the change does not
bear on it, and that level's checks use ``clock-check-gated-bad``. The
faulty copies were not run on release 1.0 or on the ECO layouts. No sign-off run and no
full ``make signoff`` was made, and the layouts were not rebuilt. The
specification's table of the pulse budget (section Clock budgets) and
the clock insertion table of the integration notes still hold the old
reading. The handover results of doc/handover_results.rst were not written again.

============================================
Run 25: layout of the memory self-test level
============================================

The level ``triangulum_two_lane_lp_mbist`` was laid out from synthesis to
GDS with ``make mbist-final`` on four threads, on the sources of release
1.4 with the level's patch (RTL, bench and model of the self-test,
SHA-256 e86fc7776841, the patch of commit d8278fe), in a working build beside
the lock. The flow changes are those of commit f0920bf. Four layouts
were built, each in 9 to 11.5 minutes, while the flow changes below were
made, and the last two were judged by the sign-off command under
``signoff/triangulum_two_lane_lp_mbist.toml``. The outline, the macro
places and the pin sides are those of release 1.4.

Placement
=========

The test logic adds 27,477 um2 of cells at the start of placement, which
the floorplan check reads as 53.5% against 52.7% for release 1.4, inside
the band of 54%. The collar of each coefficient macro joins the region or
channel that holds that macro's capture and write registers, by the
patterns ``COEF0_CELLS`` to ``COEF3_CELLS``, and a new check
(``coef_named``) holds every collar register in its box. The collars of
the working and history banks stay free, as the staging and capture
registers of those banks do in release 1.4.

The first placement failed two checks:

.. code-block:: text

   FAIL unit_regions   registers in their unit's box, at least 95%: lane0 98.7% of 1300, lane1 99.4% of 1300, engine 91.5% of 1393
   FAIL spare_reach    8036 registers, 1 beyond 150 um of an island, farthest 153.2 um (u_core/u_pass/u_coef/g_collar\[2\].u_collar/expect_odd$_DFF_PP0_)

Without a guide the controller drew the register file, the alarm and the
ring segment from x = 1.16 mm to 2.68 mm, and 77 of the engine's registers
out past the east edge of its box. A guide (``settings``) now holds the
controller, the register file and the alarm through the first placement in
the northern half of the rows between lane 0 and the engine, where release
1.4 places the register file, and the controller shares the control island
of the other two. The collar of CB2 stands at the east end of its channel,
beyond the last island of the row over CB3, so that row's pitch went from
80 to 75 um. At 70 um the first island at the west end fell into the band
along the west pins and was dropped. Every check then passed, the farthest
register standing 147.8 um from an island, and ``check-floorplan-bad``
found the level's fault (the fail register of CB2's collar moved 300 um
north) under ``coef_named``.

Hold of the BIST pins
=====================

Each data, mask and address register of a collar drives 2 to 64 macro pins
through a buffer tree, and the pins need about 1 ns of hold at the slow
corner. A step of the tree stage (``flow/bist_hold.tcl``), after setup
repair and before hold repair, puts delay cells between each register and
its tree, and runs again on the global routes before the hold repair there.
On the first layout it put the cells ahead of the loads that lead to the
pins alone. That split a tree wherever one of its buffers also fed the
compare or a scan input, and gave up to 21 cells to one register. The step
now first moves those other loads onto the register's output, so that one
chain serves the whole tree:

.. code-block:: text

   clock: bist hold, 112 registers on 1400 pins, 43 other loads moved to the registers, 110 delay cells at the registers, worst pin hold -0.546 to 0.104 ns
   global_route: bist hold, 112 registers on 1400 pins, 0 other loads moved to the registers, 89 delay cells at the registers, worst pin hold 0.004 to 0.200 ns
   route: bist hold, 112 registers, 199 delay cells at the registers (at most 4 on one), 7 hold cells in their trees
   routed: bist hold, worst pin 0.139 ns over 1400 pins

The routed netlist holds 198 cells named ``bist_hold*`` (131
sg13g2_dlygate4sd1_1 and 67 sg13g2_dlygate4sd3_1, 2,994 um2): 8 registers
need none, 36 one, 46 two, 17 three and 5 four, each chain in series at
the register. A typical one, for the even data bits of WB1:

.. code-block:: text

   g_collar[1].u_collar/data_even -> bist_hold14054 (dlygate4sd1_1) -> bist_hold13193 (dlygate4sd3_1)
       -> load_slew2662 -> load_slew2663 -> load_slew2664 -> load_slew2665 -> u_wb1/u_macro/B_BIST_DIN[16]

Hold repair added 7 cells of its own inside five of the trees, ahead of 92
of the 1,400 pins.

Electrical limits
=================

The sign-off run of the third layout failed only ``electrical`` (and
``record``, as every run without ``--record`` does):

.. code-block:: text

   fail slew/func_w/slow_1p08V_125C: 9 pins over; worst scan_en_tree_2_15/A 2.604 ns (at most 2.507)
   fail capacitance/func_w/slow_1p08V_125C: 2 pins over; worst u_core/u_banks/g_bank[0].data[29]$_DFFE_PP_/Q 324.6 fF (at most 300)

No mode times the scan_en tree, which case analysis holds, so the setup
repair after the tree had sized all 1,170 of its buffers down to buf_1, and
one level-3 buffer drove eight others over 1.3 mm. The staging register of
WB0 drove a buffer 1.15 mm away towards its macro, and nothing after the
tree's setup repair, which takes out and moves buffers, looks at load. A
layout of release 1.4 from the same flow also has all 1,170 at buf_1, and
passed by its placement. For this level the 146 buffers
of the tree's upper levels keep their size (``SCAN_EN_KEEP_LEVEL``), and
``repair_design`` runs again after the setup repair of the tree stage with
30% of each capacitance limit and 20% of each slew limit in hand
(``TREE_REPAIR_MARGINS``), since extraction read up to 37% above placement
estimates on long nets. It mended 14 nets. The fourth layout is the one
below.

Margins
=======

Since run 22 the routed reading of the flow matches sign-off within 2 ps
at the slow corner (+0.205 against +0.207 ns on the third layout), so
what the setup margin covers can be read from the flow's own logs: the
worst path's change from the tree stage, where the margin acts on
placement estimates, to the routed reading. The 0.3 ns of the two-lane
derivative were set when the last reading was itself up to 0.26 ns above
sign-off, so they had partly covered the reading. On this level the worst
func_w path moved from +0.315 to +0.153 ns, from +0.315 to +0.205 ns and
from +0.301 to +0.419 ns over the three distinct layouts, a loss of at
most 0.16 ns. A margin of 0.3 ns therefore leaves at least 0.14 ns at
sign-off, which the spread of 0.27 ns between the routed slacks of nearly
equal netlists justifies keeping, and ``SETUP_MARGIN`` stays at 0.3 ns.
The fast corner reads setup 27 to 37 ps below sign-off with over 2.7 ns in
hand, so it needs no margin. Hold read the same before and after run 22,
within 1 ps, so the hold margins keep their own reasons: 0.1 ns after the
tree for the macro inputs, and 0.2 ns on the global routes for the short
paths from the ports. With them the BIST pins read +0.139 ns routed.

Results
=======

The table compares the fourth layout with release 1.4 (run 23), at the
slow corner in func_w unless marked.

==================================== ================ ================
Figure                               Release 1.4      This level
==================================== ================ ================
Start utilization (floorplan check)  52.7%            53.5%
Cells and macros over the core       57.5%            58.7%
Setup, flow / sign-off, ns           +0.073 / +0.074  +0.419 / +0.421
Hold, fast, flow / sign-off, ns      +0.075 / +0.075  +0.074 / +0.074
BIST_EN bound, worst slack, ns       n/a              +2.213 (N +4.582)
``clk_core`` insertion, slow, W / N  2.543 / 2.566    2.655 / 2.667
``clk_core`` skew, slow / fast       0.421 / 0.177    0.471 / 0.245
Wire length, m                       5.004            5.397
Router violations, antenna faults    0, 0             0, 0
Power, mode W, typical, mW           81.78            82.60
==================================== ================ ================

The insertion and skew are those of the clock check, over every sink
with the 32 clock pins of the macros (their BIST_CLK pins included, on the
same nets as CLK, at 2.184 to 2.378 ns). The latest sinks are the 331
registers behind the test logic's gate, whose tree spans the die from the
controller (2.546 to 2.655 ns).

Sign-off
========

The run of the fourth layout (``signoff run ... -j 4``, 25 min) passed 28
checks and failed one:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 451 s
   PASS  slack        60 of 60 items passed, 452 s
   PASS  bench        18 of 18 items passed, 956 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for triangulum_two_lane_lp_mbist: run once with --record, and commit it
   SIGNOFF FAIL triangulum_two_lane_lp_mbist (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The record needs a run with ``--record`` whose row is committed, and the
lock was not compared in the working build, which has no lock beside it.
``signoff lock`` on the same tree, with the lock at its place, passed. The
figures are setup +0.421 ns, hold +0.074 ns, 82.60 mW on the workload in
mode W and ``bench_mbist_cycles`` 12,296 against the goal of 14,000. Every
BIST_EN pin is timed by its bound, the worst (WB3 port A) with +2.213 ns in
func_w and +4.582 ns in func_n.

Over the first test of all ten macros in mode W (the bench's run
``+test=latency +mbist=mode_w`` from 141,382 to 228,129 ns), the power
configuration of the test read the figures below, against those of the
workload in the same layout.

====================== ============= =============
Figure                 Workload, W   Self-test, W
====================== ============= =============
Total, mW              82.60         53.08
Macros, mW             21.37         29.30
Clock tree, mW         16.58         9.11
Static drop, VDD       0.123%        0.185%
Static drop, VSS       0.080%        0.110%
====================== ============= =============

The core stands still during a test, so the logic and clock power fall,
and the macros, all accessed in every cycle, take 8 mW more.

What was not run
================

The own checks of the level that ran on the fourth layout all passed
except the gating plan: the clock check at both corners, the scan shift
(8 chains, 8,110 scan flops), the four-state run after reset (5 passed),
the handover bench over 101 offsets at both corners, and the floorplan
check with its faults. The gating plan test stops at the test logic's
gate, which release 1.4's plan does not name:

.. code-block:: text

   gating: gate u_mbist.u_gate_test of the design is in no group of the plan
   GATING FAIL

The equivalence checker proved the placed and the routed netlists equal
to the level's RTL. The placement of release 1.4 from the changed flow
scripts is byte for byte that of the scripts before the change (DEF
47437a87183f), and passes its floorplan check.

The power configuration of mode N read 64.05 mW (63.40 mW for release
1.4), and that of the scan-mode window of the bench's scan run 14.45 mW
(13.30 mW), both with their static drop passing.

Not run: the density configuration (the kit's whole deck), the power and drop of the chains
shifting on the final netlist, the hand-off views, the worst-path report,
``make ci`` with the new group, and the stages after placement of the
other levels on the changed scripts, whose new branches act only where a
level's settings name them.

=====================================
Run 29: release 1.6, six new layouts
=====================================

``make signoff SIGNOFF_ARGS=--record`` of commit 4980dac ran from a clean
clone beside the lock with an empty build folder, on 15 cores and 47 GB,
from 01:26 to 04:13 (2 h 47 min). It built the six layouts from synthesis
with the register file whose response a core reset sets to NOT_READY:
release 1.0 and its FREEZE ECO (release 1.1), the two-lane base with
spares and its alarm ECO (release 1.3), the low-power level (release 1.4)
and the memory self-test level (release 1.5), the last two through the
new route-repair stage. It judged each under its own configuration, its
density configuration and its power configurations, checked the
equivalence of each ECO with its patched RTL and ran every own check.
Excerpts of the logs are in ``run29_signoff_report.txt``, written by
``scripts/signoff_excerpt.sh``. CI ran beside it at commit 038a55f.

Verdict
=======

The sign-off command gave SIGNOFF PASS for all six layouts: 29 checks on
release 1.0, the two-lane base, the low-power level and the self-test
level, 30 on each ECO (with the frozen table and the ECO's goals). Every
own check passed on every layout ("signoff-release", "eco-checks",
"signoff-two-lane", "alarm-checks", "signoff-lp" and "signoff-mbist: 0
steps failed"), and the equivalence checker proved both ECO netlists
equal to their patched RTL and the placed and routed netlists of the
low-power and self-test levels equal to their RTL. Each density
configuration ran the kit's whole deck and found nothing but TM2.c, which
stays pending as a 'tool:' row, tried again here with the same result.
The last line reads "signoff: 0 steps failed over the 6 layouts".

On the self-test level the run passed, besides the sign-off command, the
lockstep test against release 1.4 (12 of 12 runs), the gating-plan test
(42 gates in 17 groups), the planted faults (11 of 11 cases), the
floorplan check (53.5% at the start of placement), scan shift through all
eight chains, the four-state run, the clock check, the handover bench at
both corners, the worst paths, the hand-off views and the power while
every chain shifts. The lockstep test of the low-power level against
release 1.3 passed 12 of 12 runs, with 134 of its 288 compared gated
registers differing in some cycles and no output.

Layouts
=======

Every layout is new. The digests below are the reference for later
rebuilds (``make layout-digests``; SHA-256, first twelve digits; the GDS
without its dates).

==================== ============ ============ ============ ============
Layout               DEF          Netlist      Database     GDS
==================== ============ ============ ============ ============
Release 1.0          b6771c958fe3 5d38ad70328b 10d0ef7a25c2 191063d05c9f
Release 1.1, ECO     d521a7f8b746 1d9d04004369 a1e31f63f22e 211c95a6e541
Two-lane base        fe071d056d16 ff10d2462132 cccdcd3b988b f65963c562d5
Release 1.3, alarm   4f2bde47fba6 3d87909e4c9c 7f45a4587392 a03994c5191e
Release 1.4, lp      953b6ffc3f32 3b4c5a286ad8 4035449e7409 bb796593239a
Release 1.5, mbist   cec0e7849b96 42d03a706a2f a32bf5feb355 b3e946dc03e7
==================== ============ ============ ============ ============

Figures
=======

The table gives the main figures; ``runs/signoff.csv`` holds every
figure that the sign-off command recorded. The clock rows are the clock
check's readings, the shortest phases the handover bench's.

================================ ========== ========== ========== ========== ========== ==========
Figure                           1.0        1.1, ECO   Base       1.3, alarm 1.4, lp    1.5, mbist
================================ ========== ========== ========== ========== ========== ==========
Setup, worst mode, ns            +0.184     +0.084     +0.067     +0.060     +0.108     +0.417
Hold, fast, ns                   +0.076     +0.076     +0.069     +0.069     +0.075     +0.075
Power, mode W, typical, mW       90.94      90.96      115.35     115.36     81.26      82.52
Power, mode N, typical, mW       n/a        69.49      88.25      n/a        63.01      63.99
Power during a self-test, mW     n/a        n/a        n/a        n/a        n/a        52.35
Static drop, mode W, %           0.116      0.116      0.129      0.129      0.134      0.135
clk_core insertion, slow, W / N  2.152 /    2.154 /    2.128 /    2.128 /    2.522 /    2.763 /
                                 2.176      2.178      2.135      2.135      2.538      2.762
clk_core skew, slow / fast       0.394 /    0.396 /    0.392 /    0.392 /    0.438 /    0.436 /
                                 0.186      0.189      0.195      0.195      0.188      0.277
Shortest high phase, slow, ns    3.552      3.552      3.554      3.555      3.519      3.513
                                 (MODE)     (MODE)     (MODE)     (MODE)     (gated)    (gated)
Start utilization                51.9%      51.9%      52.5%      52.5%      52.7%      53.5%
Cells and macros over the core   55.0%      55.0%      56.3%      56.3%      57.5%      58.7%
================================ ========== ========== ========== ========== ========== ==========

Against release 1.5 (run 27) the low-power level gained 34 ps of setup
and 3 ps of pulse margin, the self-test level's tree now leaves 0.237 ns
of insertion and 0.164 ns of skew to their limits (0.196 and 0.060
before), and its shortest gated leaf lost 12 ps (13 ps above the 3.5 ns
limit, a read-word register of working bank 1 behind its capture gate). The two-lane base
and its alarm ECO kept 0.067 and 0.060 ns of setup, against 0.379 and
0.377 ns before; their worst paths are of the new placement, and the
alarm ECO's long nets run on Metal2 to Metal4.

Static drop
===========

Every sign-off configuration and every power configuration judged the
static drop against the limit of 1%, the block's share of the 3% of the
specification (section Supply drop), and each passed. The table gives
the worst point of each rail, in % of 1.2 V, from the ir check of each
run's report; the straps are held at the supply.

====================== =========== ============= =============
Layout                 Mode        VDD, %        VSS, %
====================== =========== ============= =============
Release 1.0            W           0.116         0.101
Release 1.1, ECO       W           0.116         0.101
Release 1.1, ECO       N           0.0875        0.0762
Two-lane base          W           0.129         0.0915
Two-lane base          N           0.099         0.0693
Two-lane base          shift       0.0488        0.0372
Release 1.3, alarm     W           0.129         0.0915
Release 1.4, lp        W           0.134         0.107
Release 1.4, lp        N           0.101         0.0833
Release 1.4, lp        shift       0.066         0.0356
Release 1.5, mbist     W           0.135         0.0784
Release 1.5, mbist     N           0.101         0.0601
Release 1.5, mbist     shift       0.0673        0.0349
Release 1.5, mbist     self-test   0.198         0.1005
====================== =========== ============= =============

The largest, 0.198% (2.38 mV) on VDD during a self-test in mode W, leaves
0.80% of the block's share unused.

Route repair
============

================================ ============= =============
Setup at the slow corner, ns     Routed        Repaired
================================ ============= =============
Release 1.4, low-power           -0.261        +0.107
Release 1.5, self-test           -0.113        +0.415
================================ ============= =============

(The flow's readings on sign-off's extraction of each stage; sign-off
read +0.108 and +0.417 ns on the final layouts.) On the low-power layout
one net over the fanout limit (11 loads) was split.

Time and memory
===============

The run ended at 04:13:20, 2 h 47 min after its start, when the last
density run ended. The end of each line, from the times of its last
logs:

============================================ ============
Line                                         Ended
============================================ ============
Two-lane base, then the alarm ECO            03:26
Low-power level                              03:18
Release 1.0, then the ECO of release 1.1     04:10
Self-test level, after the low-power layout  04:13
============================================ ============

The density runs at three threads in two slots were again the long
chain; the last two, the FREEZE ECO's and the self-test level's, ended
at 04:10 and 04:13. Memory in use, sampled each minute,
peaked at 43.6 GiB at 01:43 with 5.1 GiB of swap, while CI ran beside the
flows (13 min 50 s, "ci: block passed, derivative passed, lp passed,
mbist passed").

Not run or not kept: the register power by clock gate is printed by the
run but not compared here; swap was sampled with memory each minute, not
per line.

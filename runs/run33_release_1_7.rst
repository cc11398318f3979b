=====================================
Run 33: release 1.7, six new layouts
=====================================

``make signoff SIGNOFF_ARGS=--record`` of commit df7ab52 ran from a clean
clone beside the lock with an empty build folder, on 15 cores and 47 GB,
from 09:56 to 12:59 (3 h 3 min). It built the six layouts from synthesis
with the register file whose response registers have no reset: release
1.0 and its FREEZE ECO (release 1.1), the two-lane base with spares and
its alarm ECO (release 1.3), the low-power level (release 1.4) and the
memory self-test level (release 1.5), each through the route-repair
stage. It judged each under its own configuration, its density
configuration and its power configurations, checked the equivalence of
each ECO with its patched RTL and ran every own check. Excerpts of the
logs are in ``run33_signoff_report.txt``, written by
``scripts/signoff_excerpt.sh``. CI ran beside it at commit 9038ebe and
passed every group in 13 min 49 s.

A first start of the same command at 09:26 stopped after 23 minutes,
when the disk filled with the build folders of earlier runs; nothing of
it is used here.

Verdict
=======

The sign-off command gave SIGNOFF PASS for all six layouts: 29 checks on
release 1.0, the two-lane base, the low-power level and the self-test
level, 30 on each ECO (with the frozen table and the ECO's goals). Every
own check passed on every layout ("signoff-release", "eco-checks",
"signoff-two-lane", "alarm-checks", "signoff-lp" and "signoff-mbist: 0
steps failed"), and the equivalence checker proved both ECO netlists
equal to their patched RTL and the placed and routed netlists of every
level equal to their RTL. Each density configuration ran the kit's whole
deck and found nothing but TM2.c, which stays pending as a 'tool:' row.
The last line reads "signoff: 0 steps failed over the 6 layouts".

The FREEZE ECO put its flop on a chain of 806 flops ahead of
``u_core/u_engine/wb_write_data[10]``, so the chains hold 806 and 807
flops. Read on the final layouts, every register of each coefficient
macro lies in its box on the two-lane base, the low-power and the
self-test levels, as on the alarm ECO's, which its floorplan check reads.
The lockstep test of the low-power level against release 1.3 passed 12
of 12 runs, with 134 of its 288 compared gated registers differing in
some cycles and no output; that of the self-test level against release
1.4 passed 12 of 12.

Layouts
=======

Every layout is new. The digests below are the reference for later
rebuilds (``make layout-digests``; SHA-256, first twelve digits; the GDS
without its dates).

==================== ============ ============ ============ ============
Layout               DEF          Netlist      Database     GDS
==================== ============ ============ ============ ============
Release 1.0          002f1aca073e d924370eeddf 6281267cc1f3 8d7432b80575
Release 1.1, ECO     1c48288ad8b5 09f37fc11a72 f06877652ad9 5e751d2cd3cb
Two-lane base        6e0cf1571381 142d4ecd548c 112de7e72639 a324a8db9043
Release 1.3, alarm   115d47c75c29 bc504671c883 1a85c369e6c5 38f942d2a796
Release 1.4, lp      30763f6b34e0 5bfc563cfe06 4f26d3186d5e 8681cf2ba6b5
Release 1.5, mbist   3da1aa9bdfbc 7d3eb71a3829 fa36b3dd6a0a e420b3956b16
==================== ============ ============ ============ ============

Figures
=======

The table gives the main figures; ``runs/signoff.csv`` holds every
figure that the sign-off command recorded. The clock rows are the clock
check's readings, the shortest phases the handover bench's.

================================ ========== ========== ========== ========== ========== ==========
Figure                           1.0        1.1, ECO   Base       1.3, alarm 1.4, lp    1.5, mbist
================================ ========== ========== ========== ========== ========== ==========
Setup, worst mode, ns            +0.015     +0.015     +0.201     +0.200     +0.227     +0.145
Hold, fast, ns                   +0.053     +0.053     +0.074     +0.074     +0.075     +0.075
Power, mode W, typical, mW       91.35      91.38      114.58     114.59     81.97      83.04
Power, mode N, typical, mW       n/a        69.80      87.67      n/a        63.55      64.38
Power during a self-test, mW     n/a        n/a        n/a        n/a        n/a        52.98
Static drop, mode W, %           0.0981     0.0981     0.130      0.130      0.132      0.1225
clk_core insertion, slow, W / N  2.478 /    2.477 /    2.122 /    2.122 /    2.608 /    2.799 /
                                 2.488      2.488      2.119      2.119      2.619      2.798
clk_core skew, slow / fast       0.373 /    0.373 /    0.306 /    0.306 /    0.406 /    0.464 /
                                 0.214      0.214      0.195      0.195      0.207      0.227
Shortest high phase, slow, ns    3.548      3.547      3.558      3.557      3.520      3.518
                                 (MODE)     (MODE)     (MODE)     (MODE)     (gated)    (gated)
Start utilization                51.8%      51.8%      52.7%      52.7%      52.7%      53.6%
Cells and macros over the core   55.4%      55.4%      56.4%      56.4%      57.6%      58.7%
================================ ========== ========== ========== ========== ========== ==========

Against release 1.6 (run 29) release 1.0 and its ECO lost setup (+0.015
against +0.184 and +0.084 ns): their worst paths run from the read data
of CB1 through a chain of buffers and inverters to ``read_data`` flops
far from it, which the routed repair brought from -0.135 ns to +0.012 ns
on the flow's reading. The two-lane base and its alarm ECO gained setup
(+0.201 and +0.200 against +0.067 and +0.060 ns), and the self-test
level's clk_core tree now leaves 0.201 ns of insertion and 0.136 ns of
skew to their limits.

Route repair
============

The routed repair read sign-off's extraction of each routed layout and
split no net over the fanout limit in this run.

================================ ============= =============
Setup at the slow corner, ns     Routed        Repaired
================================ ============= =============
Release 1.0                      -0.135        +0.012
Two-lane base                    +0.201        +0.201
Release 1.4, low-power           -0.028        +0.227
Release 1.5, self-test           +0.144        +0.144
================================ ============= =============

(The flow's readings on sign-off's extraction of each stage; sign-off
read +0.015, +0.201, +0.227 and +0.145 ns on the final layouts.)

Static drop
===========

Every sign-off configuration and every power configuration judged the
static drop against the limit of 1%, and each passed. The table gives
the worst point of each rail, in % of 1.2 V, from the ir check of each
run's report; the straps are held at the supply.

====================== =========== ============= =============
Layout                 Mode        VDD, %        VSS, %
====================== =========== ============= =============
Release 1.0            W           0.0981        0.0919
Release 1.1, ECO       W           0.0981        0.0919
Release 1.1, ECO       N           0.0738        0.0695
Two-lane base          W           0.130         0.0836
Two-lane base          N           0.0990        0.0633
Two-lane base          shift       0.0781        0.0356
Release 1.3, alarm     W           0.130         0.0836
Release 1.4, lp        W           0.132         0.106
Release 1.4, lp        N           0.101         0.0825
Release 1.4, lp        shift       0.0741        0.0358
Release 1.5, mbist     W           0.1225        0.0905
Release 1.5, mbist     N           0.0919        0.0685
Release 1.5, mbist     shift       0.0982        0.0344
Release 1.5, mbist     self-test   0.192         0.0964
====================== =========== ============= =============

The largest, 0.192% (2.30 mV) on VDD during a self-test in mode W,
leaves 0.81% of the block's share unused.

Time and memory
===============

The run ended at 12:59:28, 3 h 3 min after its start, when the last
density run ended. The end of each line, from the times of its last
logs:

============================================ ============
Line                                         Ended
============================================ ============
Two-lane base, then the alarm ECO            12:09
Low-power level                              12:00
Release 1.0, then the ECO of release 1.1     12:58
Self-test level, after the low-power layout  12:59
============================================ ============

The density runs at three threads in two slots were the long chain; the
last two, the FREEZE ECO's and the self-test level's, ended at 12:58 and
12:59. Every other step had ended by 11:34.
Memory in use, sampled each minute, peaked at 44.9 GiB, and swap at 7.3
GiB while CI ran beside the flows (10:31 to 10:45).

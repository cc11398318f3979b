=================================================
Run 23: release 1.4, make signoff of five layouts
=================================================

``make signoff SIGNOFF_ARGS=--record`` of commit c2b53ef ran from a clean
clone beside the lock with an empty build folder, on 15 cores and 47 GB,
from 01:01 to 04:44 (3 h 43 min). It built the five layouts from synthesis
(release 1.0 and its ECO of release 1.1, the two-lane base with spares
and its alarm ECO of release 1.3, and the low-power level of release
1.4), and judged each with the sign-off command under its own
configuration, its density configuration, its power configurations where
it has them, the equivalence of each ECO with its patched RTL and every
own check. Excerpts of the logs are in ``run23_signoff_report.txt``.

Verdict
=======

The sign-off command gave SIGNOFF PASS for all five layouts: 29 checks
on release 1.0, the base and the low-power level, 30 on each ECO (with
the frozen table and the ECO's goals). Every own check passed on every
layout ("signoff-release", "eco-checks", "signoff-two-lane",
"alarm-checks" and "signoff-lp: 0 steps failed"), and the equivalence
checker proved both ECO netlists equal to their patched RTL and the
low-power placed and routed netlists equal to its RTL. Each density
configuration ran the kit's whole deck (59 to 78 min at three threads)
and found nothing but TM2.c,
which stays pending as a 'tool:' row, tried again here with the same
result. The last line reads "signoff: 0 steps failed over the 5 layouts". This is the first run of the
three-line schedule and it passed at the first attempt, so release 1.4
is recorded from it.

Commit c2b53ef carries the flow's new timing reading (run 22), which no
layout stage reads. Later commits add the gating-plan test, the pulse
budget, the layout picture and the layout digests, and name another
gated leaf for the low-power handover bench; none changes a layout, but
the last changes the level's settings file, so the low-power stages run
again on a later rebuild.

Layouts
=======

The netlists, databases and DEF files of all five layouts are byte for
byte those of runs 19 (1.0, 1.1, base, alarm ECO) and 21 (low-power), and
each GDS equals its earlier one with the dates of its library and cell
headers left out (``make layout-digests``).

==================== ============ ============ ============ ============ =========
Layout               DEF          Netlist      Database     GDS          Same as
==================== ============ ============ ============ ============ =========
Release 1.0          d477390970e4 3675f74d1ba0 6c5055aec589 d97fc9b20882 run 19
Release 1.1, ECO     d3efc62c54fc 4539070dd369 5645c861df2f bf38dcddde90 run 19
Two-lane base        bb3f0f9b8ada aee1c8b9db60 b92af32d955f 226d8bff58c2 run 19
Release 1.3, alarm   747882eec388 c83739ccd811 0e089b72f5bd b9038bc70409 run 19
Release 1.4, lp      813105f0e827 761cd4d95116 98c0bce4043f a605763337a7 run 21
==================== ============ ============ ============ ============ =========

(SHA-256, first twelve digits; the GDS without its dates.)

Figures
=======

Every figure of the sign-off command equals that of run 19 or 21 on the
same layout. The table gives the main ones.

================================ ========== ========== ========== ========== ==========
Figure                           1.0        1.1, ECO   Base       1.3, alarm 1.4, lp
================================ ========== ========== ========== ========== ==========
Setup, worst mode, ns            +0.087     +0.087     +0.379     +0.377     +0.074
Hold, fast, ns                   +0.079     +0.079     +0.076     +0.076     +0.075
Flow's routed setup, slow, ns    +0.089     n/a        +0.378     n/a        +0.073
Power, mode W, typical, mW       90.84      90.85      114.95     114.95     81.78
Power, mode N, typical, mW       n/a        69.39      87.94      n/a        63.40
Power, scan-mode window, mW      n/a        n/a        13.19      n/a        13.30
Power while chains shift, mW     n/a        n/a        34.40      n/a        37.76
clk_core insertion, slow, W / N  2.377 /    as 1.0     2.102 /    as base    2.543 /
                                 2.363                 2.100                 2.566
clk_core skew, slow / fast       0.312 /    as 1.0     0.323 /    as base    0.421 /
                                 0.135                 0.147                 0.177
Start utilization                51.8%      as 1.0     52.6%      as base    52.7%
Cells and macros over the core   54.9%      55.0%      56.3%      56.3%      57.5%
Wire length, m                   3.946      3.948      4.935      4.945      5.004
================================ ========== ========== ========== ========== ==========

The flow's routed setup is the reading of the stage that run 22 added,
within 2 ps of sign-off on every level that routes. The low-power level
starts at 52.7% by the floorplan check, in the outline derived for 52%,
and its clock gates, their buffers, the clock tree and the repairs bring
it to 57.5% of the core, against 56.3% for the base.

The register power by clock gate (``make lp-gating-power``, run by
``make signoff`` once both lines had ended) again gives 38.18 mW for the
5,939 gated registers named as in the base and 17.19 mW gated, at a mean
duty of 0.321.

Lines of work
=============

Each line's time runs from the start of ``make signoff`` to the end of
its last step, density runs included, and its peak is the largest sum of
the resident memory of its processes, sampled every 15 s by a script
that is not kept in the project. The whole machine peaked at 44.6 GiB at 01:52, with up to 5 GiB in swap.

========================================== ============ ==============
Line                                       Time         Peak memory
========================================== ============ ==============
Release 1.0, then the ECO of release 1.1   2 h 24 min         20.7 GiB
Two-lane base, then the alarm ECO          3 h 42 min         27.3 GiB
Low-power level                            2 h 25 min         14.3 GiB
========================================== ============ ==============

The layout flows took the first quarter hour side by side. Release 1.0's
sign-off run ended after 27 min, the base's and the alarm ECO's at once
held the two-lane line at its peak, and the low-power run waited for a
slot until the first of them ended. The density runs were the long
chain, as planned: 59 to 78 min each at three threads, two at a time, in
the order 1.0 and base, low-power and 1.1, then the alarm ECO, whose run
waited two hours for a slot and ended the two-lane line, and with it the
target.

Not run here
============

CI ran on commit 997db99 (three groups, the gating-plan test and its
faults among them): "ci: block passed, derivative passed, lp passed" in
13 min 52 s from a clean clone with an empty HOME, beside this run.

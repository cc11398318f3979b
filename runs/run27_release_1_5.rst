================================================
Run 27: release 1.5, make signoff of six layouts
================================================

``make signoff SIGNOFF_ARGS=--record`` of commit c69141c ran from a clean
clone beside the lock with an empty build folder, on 15 cores and 47 GB,
from 10:40 to 13:58 (3 h 18 min). It built the six layouts from synthesis
(release 1.0 and its ECO of release 1.1, the two-lane base with spares
and its alarm ECO of release 1.3, the low-power level of release 1.4 and
the memory self-test level of release 1.5), and judged each with the
sign-off command under its own configuration, its density configuration,
its power configurations where it has them, the equivalence of each ECO
with its patched RTL and every own check. Excerpts of the logs are in
``run27_signoff_report.txt``, written by ``scripts/signoff_excerpt.sh``;
the two-lane, low-power and self-test lines ran beside release 1.0's, and
``make signoff`` prints their logs after it.

Verdict
=======

The sign-off command gave SIGNOFF PASS for all six layouts: 29 checks
on release 1.0, the base, the low-power level and the self-test level,
30 on each ECO (with the frozen table and the ECO's goals). Beside the
lock, the self-test level's configuration also ran the lock check, which
run 26 (a clone away from it) could not, hence 29 checks against 28. Every
own check passed on every layout ("signoff-release", "eco-checks",
"signoff-two-lane", "alarm-checks", "signoff-lp" and "signoff-mbist: 0
steps failed"), and the equivalence checker proved both ECO netlists equal
to their patched RTL and the placed and routed netlists of the low-power
and self-test levels equal to their RTL. Each density configuration ran
the kit's whole deck (48 to 75 min at three threads) and found nothing
but TM2.c, which stays pending as a 'tool:' row, tried again here with
the same result. The last line reads "signoff: 0 steps failed over the 6
layouts". This is the first run of the four-line schedule and it passed
at the first attempt, so release 1.5 is recorded from it.

On the self-test level the run passed, besides the sign-off command:
the lockstep test against release 1.4 (12 of 12 runs), the gating-plan
test, the planted faults (11 of 11 cases), the floorplan check (53.5% at
the start of placement), scan shift through all eight chains (8,110
flops), the four-state run, the clock check, the handover bench at both
corners, the worst paths, the hand-off views and the power while every
chain shifts.

Layouts
=======

The netlists, databases and DEF files of the five earlier layouts are
byte for byte those of run 23, and each GDS equals its earlier one with
the dates of its library and cell headers left out (``make
layout-digests``). The self-test level's digests below are the reference
for later rebuilds. Its figures in ``runs/signoff.csv`` are equal, to the
last digit, to those that run 26 wrote, and the layout picture drawn
from its DEF (``scripts/layout_picture.py``) is byte for byte the one
drawn from run 26's; run 26's build folder was not kept, so its files
were not compared byte for byte.

==================== ============ ============ ============ ============ =========
Layout               DEF          Netlist      Database     GDS          Same as
==================== ============ ============ ============ ============ =========
Release 1.0          d477390970e4 3675f74d1ba0 6c5055aec589 d97fc9b20882 run 23
Release 1.1, ECO     d3efc62c54fc 4539070dd369 5645c861df2f bf38dcddde90 run 23
Two-lane base        bb3f0f9b8ada aee1c8b9db60 b92af32d955f 226d8bff58c2 run 23
Release 1.3, alarm   747882eec388 c83739ccd811 0e089b72f5bd b9038bc70409 run 23
Release 1.4, lp      813105f0e827 761cd4d95116 98c0bce4043f a605763337a7 run 23
Release 1.5, mbist   cce7844fb13e 76c462b30490 2f6259f20d0e d6fcd3a3c7f2 new
==================== ============ ============ ============ ============ =========

(SHA-256, first twelve digits; the GDS without its dates.)

Figures
=======

Every figure that the sign-off command recorded equals run 23's on the
five earlier layouts and run 26's on the self-test level
(``runs/signoff.csv`` came out unchanged). The table gives the main ones.

================================ ========== ========== ========== ========== ========== ==========
Figure                           1.0        1.1, ECO   Base       1.3, alarm 1.4, lp    1.5, mbist
================================ ========== ========== ========== ========== ========== ==========
Setup, worst mode, ns            +0.087     +0.087     +0.379     +0.377     +0.074     +0.421
Hold, fast, ns                   +0.079     +0.079     +0.076     +0.076     +0.075     +0.074
Power, mode W, typical, mW       90.84      90.85      114.95     114.95     81.78      82.60
Power, mode N, typical, mW       n/a        69.39      87.94      n/a        63.40      64.05
Power during a self-test, mW     n/a        n/a        n/a        n/a        n/a        53.08
Power while chains shift, mW     n/a        n/a        34.16      n/a        37.57      47.25
clk_core insertion, slow, W / N  2.556 /    as 1.0     2.213 /    as base    2.653 /    2.804 /
                                 2.544                 2.208                 2.676      2.818
clk_core skew, slow / fast       0.372 /    0.373 /    0.381 /    as base    0.432 /    0.540 /
                                 0.205      0.205      0.203                 0.217      0.288
Shortest gated leaf, slow / fast n/a        n/a        n/a        n/a        3.516 /    3.525 /
high phase, ns                                                               3.559      3.567
Self-test of all ten macros      n/a        n/a        n/a        n/a        n/a        12,296
                                                                                        cycles
Start utilization                51.8%      as 1.0     52.6%      as base    52.7%      53.5%
Cells and macros over the core   54.9%      55.0%      56.3%      56.3%      57.5%      58.7%
Wire length, m                   3.946      3.948      4.935      4.945      5.004      5.397
================================ ========== ========== ========== ========== ========== ==========

The clock and power-in-shift rows are the own checks' readings on the
extraction of the routed-timing stage (since run 24), so the power in
shift of the base and the low-power level reads below run 23's 34.40 and
37.76 mW, which came from the router's nominal extraction. The handover bench found the
shortest gated leaf by timing: on the low-power level an output register
of the butterfly behind the stage-5 gate, on the self-test level an
address register of a collar behind the test logic's gate, 16 and 25 ps
above the 3.5 ns limit at the slow corner. The layouts without clock
gates have no gated leaf; their shortest high phase at a leaf is 3.533
ns (1.0), 3.534 ns (1.1) and 3.548 ns (base, alarm ECO).

The register power by clock gate (``make lp-gating-power``, run by
``make signoff`` once every line had ended) again gives 38.18 mW for the
5,939 gated registers named as in the base and 17.19 mW gated, at a mean
duty of 0.321.

Lines of work
=============

Each line's time runs from the start of ``make signoff`` to the end of
its last step, density runs included; the self-test line starts when the
low-power layout stands. Its peak is the largest sum of the resident
memory of its processes, sampled every 15 s by a script that is not kept
in the project. The whole machine peaked at 45.4 GiB at 10:57, when the
sign-off run of release 1.0 (19.0 GiB), the two-lane line (25.6 GiB)
and the self-test level's flow met; swap was not sampled (5 GiB of it was
in use when read at 11:46).

============================================ ============ ==============
Line                                         Time         Peak memory
============================================ ============ ==============
Release 1.0, then the ECO of release 1.1     3 h 15 min         19.5 GiB
Two-lane base, then the alarm ECO            2 h 27 min         28.9 GiB
Low-power level                              2 h 18 min         14.4 GiB
Self-test level (from 10:48, after the       3 h 10 min         14.8 GiB
low-power layout)
Whole target                                 3 h 18 min         45.4 GiB
============================================ ============ ==============

The time per line comes from the sampler's first and last sample with
the line's processes alive and from the times of the sign-off reports;
the self-test line's 3 h 10 min count from its own start, 3 h 18 min
from the start of the target.

The full sign-off runs and the power runs shared two slots and ended
between 11:09 (release 1.0) and 12:40 (the self-test level's power during
a test). The density runs were
again the long chain, two at a time at three threads: release 1.0 and the
base first (ended 11:50 and 12:02), then the low-power level and the
alarm ECO (12:57 and 13:07), then release 1.1 and the self-test level
(13:55 and 13:58), which ended the target. They took 48 to 75 min each,
less than the 59 to 78 min of run 23, so the whole took 3 h 18 min
against the 4 1/2 hours estimated before, and 25 min less than run 23
with five layouts.

CI
==

``.ci/run`` ran at commit c69141c from a clean clone with an empty HOME,
beside this run, in 12 min 17 s, and ended with "ci: block passed,
derivative passed, lp passed, mbist passed".

Not run here
============

The mutant check ran inside each sign-off run; the self-test logic's
survivors are judged by the fault harness (``make mbist-faults-mutants``),
which ``make signoff`` does not run. CI runs it: at commit c69141c, beside
this run, it ended "mbist-faults-mutants: every mutant was found".

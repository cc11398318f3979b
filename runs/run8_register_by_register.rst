=====================================================
Run 8: RTL check register by register, clean rebuild
=====================================================

The MAC pass without its equal registers (commit c4ed077), with the
[[retimed]] entry removed, and the clock check at both corners (commit
b1e81e1) were cloned into an empty folder beside the locked limits and
built with ``make signoff SIGNOFF_ARGS=--record`` as one command, on four
threads, in 22 min. ``runs/signoff.csv`` holds the figures that this run
recorded.

Sign-off
========

The sign-off command passed every check, the lock and the die-area goal
included, and the rtl check now compares the MAC pass register by
register.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 821 s
   PASS  mutants      2 of 2 items passed, 983 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS triangulum: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

In run 6 the rtl check failed on 353 registers of the pass. The cause was
not joined registers, as run 6 assumed, but the naming of the pass's
valid pipeline, an unpacked array of 1-bit registers with a reset, whose
elements the check's RTL reader and synthesis numbered in opposite
orders, so that the check paired the wrong stages. The valid pipeline is
now a packed vector, and the copies of the tap tags in the lanes and the
monitor, which were equal to stages of that pipeline, were removed. Of the
compare points, 292 of 22,439 rest on 20,000 random cycles, all in the
engine's twiddle multipliers (their partial products).

============================== ================ ================
Figure                         Run 7            Run 8
============================== ================ ================
rtl check                      PASS, pass under PASS, register by
                               [[retimed]]      register
Synthesized cells              60,021           59,867
Registers                      6,531            6,466
Utilization at placement       52.0%            51.8%
Placed func_w WNS              -0.44 ns         -0.031 ns (tree)
Setup slack (sign-off)         +0.139 ns        +0.087 ns
Hold slack (sign-off)          +0.073 ns        +0.079 ns
clk_core insertion, W / N      2.018 / 2.030 ns 2.377 / 2.363 ns
clk_core skew                  0.367 ns         0.312 ns
Static IR drop, VDD / VSS      0.113 / 0.100%   0.099 / 0.095%
Power (workload, mode W)       91.7 mW          90.8 mW
Mutants caught                 27/30, 16/20     28/30, 17/20
============================== ================ ================

The tree of this layout is longer (insertion 2.38 ns against 2.02 ns) but
its skew is smaller. The draw of mutants changes with the RTL. The five
survivors are of the kinds that the bench README lists with their
reasons.

Own checks
==========

Every own check passed: the floorplan check, the equivalence of the
placed and routed netlists, scan shift through all eight chains, the
four-state run, the clock check at both corners and the handover bench at
both corners with no timing-check violation. The hand-off views were
written and read back.

Worst paths
===========

The 20 worst func_w setup endpoints at the slow corner (``make
worst-paths``, the flow's extraction, 0.17 ns more slack than sign-off at
the worst) are all captures of macro read data, as in run 7.

===================================== ===== ============== ===============
Start                                 Paths Slack (ns)     Distance
===================================== ===== ============== ===============
CB1, CB2, CB3 (coefficients, south)   11    0.261 to 0.388 0.92 to 1.58 mm
WB0, WB3 (working banks, north)       5     0.338 to 0.383 0.49 to 1.47 mm
HB1 (history, south)                  4     0.366 to 0.385 0.40 to 0.52 mm
===================================== ===== ============== ===============

The sign-off command's worst path is of the first kind: CB3 to
``u_coef/read_data[147]`` with +0.087 ns. The coefficient macros of the
inner tier stand at the two ends of the south edge and the lane between
them, so their read data crosses 1 to 1.6 mm after a clock-to-output of
about 5.4 ns. The read of WB0, at the west end of the north row, to the
engine's capture registers crosses about 1.45 mm. The margin of the block
lies in these macro reads, not in the logic between registers.

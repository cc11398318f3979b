=================================================
Run 21: sign-off of the low-power derivative
=================================================

The layout that the code of commit 6d459cd builds with ``make lp-final``
was judged by ``make signoff-lp`` in a scratch clone (sign-off run, power
in modes N and shift, lockstep test, own checks and density), and again
by ``signoff run signoff/triangulum_two_lane_lp.toml --record`` in a
clone beside the lock, which wrote the level's rows into
``runs/signoff.csv``. Excerpts are in ``run21_signoff_report.txt``.

Verdict
=======

The recorded run gave SIGNOFF PASS for ``triangulum_two_lane_lp`` (29
checks, lock, goals and mutants among them), power 81.78 mW against the
limit of 92.0 mW. The first run of ``make signoff-lp`` failed three
steps: the sign-off command's record item (the level had no row in
``runs/signoff.csv`` yet), and the clock check and handover bench, which
read the five spare clock gates as gates without sinks and stopped at the
register file's gate in front of the MODE register. Both scripts were
mended (commit 6159bc9, no layout input changed) and run again on the
same layout by hand: the clock check passed at both corners in every
mode, the gated-sink fault was found, and the handover bench passed at
both corners with the gated leaf. Every other own check passed in the
first run. The density configuration found TM2.c alone (pending, tool).

Figures
=======

The table gives the power of the bench's workload at the typical corner
by part, against the base of release 1.3 (run 19).

=================== ============== ============== ============== ==============
Part, mW            Base, mode W   Low-power, W   Base, mode N   Low-power, N
=================== ============== ============== ============== ==============
Clock               23.33          16.30          17.53          12.46
Registers           49.50          25.35          37.57          19.64
Logic               19.47          18.76          15.23          14.68
Macros              22.64          21.38          17.61          16.62
Total               114.95         81.78          87.94          63.40
=================== ============== ============== ============== ==============

In scan shift the gates are open, so the gating saves nothing there: the
shift configuration (the bench's scan-mode capture window) read 13.30 mW
against 13.19 mW, and ``make power-shift`` (every chain shifting) 37.76
mW against 34.40 mW, the gates and their buffers being extra cells on
the tree.

The 41 gates take 7,108 of the 7,631 flops of the design (93%), at a
mean duty of 0.321 in the lockstep test's workload run.
``make lp-gating-power`` summed the power of the registers behind each
gate: the 5,939 of them that have the same name in the base took 38.18
mW there and 17.19 mW in the low-power layout (ratio 0.450). The ratio of
each group follows its duty, with the data toggles of its open cycles on
top: the lanes 0.46 at a duty of 0.30, the engine's stages 0.63 to 0.68
at 0.52, the queues 0.09 to 0.11 at 0.07, the sequencer and the register
file 0.02 at 0.01. The command's register and clock power thus fall where
the simulation shows stopped clocks. The 1,169 registers that the level
renamed into generate blocks have no counterpart in the base and are left
out of the ratio.

======================================= ============== ==============
Figure                                  Limit          Result
======================================= ============== ==============
Setup, worst mode, sign-off             >= 0           +0.074 ns
Hold, fast, sign-off                    >= 0           +0.075 ns
Pulse width, func_w, slow               3.5 ns         met (60 of 60)
clk_core insertion, slow, W / N         <= 3.0 ns      2.543 / 2.566 ns
clk_core skew, slow / fast              <= 0.6 ns      0.421 / 0.177 ns
Gated sinks, slow, func_w               within both    2.335 to 2.543 ns
Handover, shortest high, gated leaf     >= 3.5 ns      3.528 ns slow,
                                                       3.555 ns fast
Handover, shortest high, MODE flop      >= 3.5 ns      3.553 ns slow
Static IR drop, mode W                  <= 3%          0.234%
Utilization, placed cells and macros    measured only  57.5%
Power, mode W                           <= 92.0 mW     81.78 mW
======================================= ============== ==============

Setup at sign-off (+0.074 ns) lies 0.26 ns below the flow's own reading
on the routed layout (+0.331 ns), more than the 0.3 ns margin of the
derivative allowed for; it is met, but this is the smallest margin of any
release.

What was not run
================

``make signoff`` of all five layouts from a clean checkout (the schedule
with three lines) has not run; releases 1.0 to 1.3 were not rebuilt in
this run. The flow scripts that they share changed only in branches that
act where a layout has clock gates or router violations, and the two-lane
base placement with the new spare settings off was shown byte for byte
equal to run 19's; their later stages were not rebuilt.

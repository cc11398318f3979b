======================================================
Run 28: the six layouts with the mended response reset
======================================================

``make signoff SIGNOFF_ARGS=--record`` of commit b908794 ran from a clean
clone beside the lock with an empty build folder, from 23:48 to 01:25,
when it was stopped to take the repairs below. It was the first rebuild of
the six layouts after the register file's response status began to reset
to NOT_READY (commit 541bad7), which changes the netlist of every level
from synthesis on.

A start at commit 51854a1, 19 minutes earlier, was stopped before any
verdict: the ECO script of release 1.1 still named gates of the old
netlist (``_078571_``, ``remap9105`` and others), which synthesis numbers
anew. Commit e9d23a4 finds them from the registers around them, and on
the new release 1.0 database the script placed the same seven gates, flop
and buffer as before and routed 21 nets, and the equivalence checker
proved the result equal to the patched RTL.

Verdicts
========

================================ ============ ==================================================
Layout                           Verdict      Failed items
================================ ============ ==================================================
Release 1.0                      PASS (29)    none; every own check passed
Release 1.1, FREEZE ECO          PASS (30)    none; every own check passed
Two-lane base                    PASS (29)    none; every own check passed
Release 1.3, alarm ECO           FAIL         frozen: a TopVia1 on net ``_056713_``;
                                              electrical: ``u_registers/run`` drives 9 (limit 8)
Release 1.4, low-power           FAIL         slack: -0.260 ns, ``u_core/u_banks/init_active``
                                              to ``a_address[1][4]``; electrical:
                                              ``load_slew6180`` drives 11 (limit 8)
Release 1.5, self-test           FAIL         slack: -0.113 ns, ``u_core/u_pass/tag_valid[10]``
                                              to a clock gate's enable in the coefficient banks
================================ ============ ==================================================

The self-test level's line was ended after its sign-off run had written
its verdict, when processes were stopped by a path pattern that also
matched it; its own checks did not run.

Causes and fixes
================

Alarm ECO. CTRL.RUN's flop already drove eight loads on the new base, and
the ECO added one. The router also moved net ``_056713_``, whose load the
ECO takes over, onto TopMetal1, which the metal-only ECO must leave as it
is. Commit e756a28 takes a source at the fanout limit from a buffer of it
that has room, and gives the ECO's nets no room on Metal5 and TopMetal1 in
global routing. With TopMetal1 alone closed, the detailed router had
moved a long Metal5 wire of the base (``u_core/u_pass/u_history/
port_write[0]``) onto TopMetal1 where an ECO net crossed it. On run 28's
base the changed script passed the frozen table, the electrical and slack
checks (setup +0.060 ns) and equivalence.

Low-power and self-test levels. The detailed routes of a few long nets
came out far longer than their global routes, behind drivers of the
smallest size (a nor2b_1 on 0.110 pF and an a221oi_1 on 0.077 pF with
1.41 and 1.56 ns slews on the failing path). The router's own routed
repair read the same paths 0.4 ns faster than sign-off's extractor and
did nothing. The spare flops' reset had been buffered for slew before the
tree without a bound on the buffer's loads. Commit 4980dac adds the stage
route-repair for these two levels: it reads sign-off's extraction of the
routed database, splits each driver over the fanout limit, sizes up or
buffers the late drivers and routes the changed nets again.

================================ ============= =============
Setup at the slow corner, ns      Routed        Repaired
================================ ============= =============
Release 1.4, low-power            -0.261        +0.107
Release 1.5, self-test            -0.113        +0.415
================================ ============= =============

(The flow's extraction of each stage, as sign-off extracts; run in the
working tree at commit 4980dac. On the repaired low-power layout the
sign-off command's slack, electrical, routing, antenna and clocks checks
passed.)

Not run: the density configurations of the three failing layouts, the
power configurations of the self-test level and its own checks. Memory
in use peaked at 44.4 GiB with up to 6.9 GiB of swap, with test builds of
the fixes running beside the run.

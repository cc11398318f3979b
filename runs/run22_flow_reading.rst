=============================================
Run 22: the flow's routed timing and sign-off
=============================================

On the low-power layout of run 21 the flow's routed reading gave +0.331
ns of setup slack and the sign-off command +0.074 ns, so closure had been
judged on a figure 0.26 ns too good. This run finds the cause on the
layouts of runs 19 and 21 and changes the flow's reading (commit c2b53ef).
No stage that builds a layout changed: the reading is a stage of its own
after routing and after each ECO, and run 23 rebuilt every layout with it
to the same netlists and databases.

Method
======

The worst setup endpoint of func_w at the slow corner was timed in one
session of the router's timer, on the same database and constraints,
with each source of parasitics in turn. Both readings take the
constraints' 5% early and late derates, the same clock uncertainty
(0.214 ns for setup), clock reconvergence pessimism, propagated latency
through the clock mux, the clock gates and the macros' clock pins, and
the same slow Liberty views. Sign-off reads one view of its own, the
64x64 macro's, whose only change is the unit of one capacitance limit.
The worst path is the same in every reading: from
``g_bank[2].read_word[17]`` to ``u_prefetch/slot_value[0][18]``, both
behind clock gates.

The table gives the slack of that path.

============================================================== ==========
Parasitics read                                                Setup, ns
============================================================== ==========
The flow's (router's extractor, nominal, both corners loaded)   +0.331
The same in a session of the slow corner alone                  +0.331
Router's extractor, technology LEF vias, nominal capacitance    +0.318
Sign-off's extraction, nominal capacitance                      +0.352
Sign-off's extraction, 112% capacitance (sign-off's slow file)  +0.073
Router's extractor, technology LEF vias, 112% capacitance       +0.000
Sign-off's own reading                                          +0.074
============================================================== ==========

Cause
=====

Two differences in the parasitics make the whole gap, and neither the
session nor the constraints do.

* Sign-off times the slow corner with 112% of the extracted capacitance
  and the fast corner with 88%. The flow read the nominal extraction at
  both corners. On the worst path this costs 0.279 ns.
* The router's extractor reads more capacitance than sign-off's
  (OpenROAD's, run on the DEF) from the same layout, rules and via
  values: over the 86,836 nets of the low-power layout, 7.6% more on the
  median net, 10.1% on the mean and 2.3% in total. Its nominal figure
  therefore lay between sign-off's nominal and slow ones, and scaling it
  alone to 112% reads 0.073 ns too little.

The via resistance of the flow's wire settings, in place of the
technology LEF's, moved the worst path by 0.013 ns.

Change
======

Routing no longer extracts. A stage after it (``routed-timing``, and
``eco-timing`` and ``alarm-timing`` after the ECOs) extracts the layout
with OpenROAD from its DEF, with the technology LEF's cut resistance,
writes slow and fast copies at 112% and 88% of the capacitance, and times
every mode at both corners in the router's timer
(``flow/extraction.tcl``, ``flow/extracted_timing.tcl``). The ECO
scripts keep their own in-session reading on nominal capacitance (the
``eco:`` lines), which stays optimistic; the stage after each ECO prints
``extracted:`` lines, which are the ones to compare with sign-off.

Before and after
================

The table compares the flow's worst slacks, before and after the change,
with sign-off's, on the layouts of run 21 (low-power) and run 19
(two-lane base).

=============== ======== ======== ======== ======== ======== ========
Scene           LP       LP       LP       Base     Base     Base
                before   after    sign-off before   after    sign-off
=============== ======== ======== ======== ======== ======== ========
func_w slow     +0.331   +0.073   +0.074   +0.440   +0.378   +0.379
func_w fast     +2.699   +2.689   +2.726   +2.804   +2.818   +2.852
func_n slow     +1.992   +1.943   +1.944   +2.116   +2.073   +2.073
shift slow      +1.991   +1.943   +1.944   +2.116   +2.072   +2.073
hold, fast      +0.076   +0.075   +0.075   +0.077   +0.076   +0.076
hold, slow      +0.248   +0.249   +0.249   +0.251   +0.251   +0.251
=============== ======== ======== ======== ======== ======== ========

Setup at the slow corner, which binds, now reads within 2 ps of
sign-off on both layouts, and hold within 1 ps. Setup at the fast corner
reads 27 to 37 ps below sign-off. The same path read in a session of the
fast corner alone, with sign-off's own fast parasitics, gives +2.699 ns
on the low-power layout, so the rest lies in sign-off's session and was
not traced further; it is far from binding. The worst macro output load
now reads 0.054 pF on the low-power layout (0.049 before), under the
Liberty limit of 0.064 pF.

In run 23 the new stage read the other three layouts as well. The
table gives setup at the slow corner, where the ECO lines are the ECO
scripts' own in-session reading on nominal parasitics.

=================== =============== ================ ==========
Layout              ECO script      New stage        Sign-off
=================== =============== ================ ==========
Release 1.0         n/a             +0.089           +0.087
Release 1.1, ECO    +0.261          +0.089           +0.087
Release 1.3, alarm  +0.436          +0.376           +0.377
=================== =============== ================ ==========

What was not done
=================

The margins of the flow (``SETUP_MARGIN``, the derivative's margin for
paths across the die) were set against the old reading and were left as
they are, since changing them would change the layouts. The own checks
that extract by themselves (clock check, handover bench, worst paths,
power in shift) still read the router's nominal extraction.

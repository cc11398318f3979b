=================================================
Run 30: hand-off views on sign-off's extraction
=================================================

``make views`` of commit c95d245 ran for each of the six layouts of
run 29, in a clone whose build folder was a linked copy of run 29's, so
that every stage up to the final files was taken as built and only the
views were written again. Commit c95d245 gives the views the SPEF of the
final DEF extracted by ``flow/extraction.tcl``, the extraction that the
flow's timing on extracted wires uses, in place of the extraction inside
the router's session. The six runs took about five minutes side by side
at three threads each.

Why
===

In run 29 the views of the FREEZE ECO layout read -0.029 ns of setup
where sign-off read +0.084 ns. A probe on that layout extracted the final
database and its DEF in the router's session, with the views' rules and
cut resistances: both gave the same SPEF, in which each net had a median
7.5% more capacitance than in sign-off's typical parasitics (10% of nets
23% or more) and the same resistance (median ratio 0.996). The flow's own
extraction of the same layout, ``build/eco/extracted/nominal.spef``,
equals sign-off's typical parasitics byte for byte apart from the date
line. Run 22 had found the same gap for the flow's
timing readings, which have used that extraction since.

Results
=======

Every view was written, listed in its manifest at commit c95d245 and read
back; each run ended with status 0. The table gives the views check's
worst slacks over the three modes and both corners against sign-off's of
run 29.

======================== ============== ============== ============= =============
Layout                   Setup, views   Setup,         Hold, views   Hold,
                         (run 30)       sign-off       (run 30)      sign-off
======================== ============== ============== ============= =============
Release 1.0              +0.183         +0.184         +0.076        +0.076
Release 1.1, ECO         +0.083         +0.084         +0.076        +0.076
Two-lane base            +0.064         +0.067         +0.069        +0.069
Release 1.3, alarm       +0.058         +0.060         +0.069        +0.069
Release 1.4, lp          +0.107         +0.108         +0.075        +0.075
Release 1.5, mbist       +0.415         +0.417         +0.075        +0.075
======================== ============== ============== ============= =============

Setup is worst in func_w at the slow corner and hold at the fast corner
on every layout. In run 29 the views had read setup of
-0.029 ns on the FREEZE ECO layout and +0.031 ns on the two-lane base.
The SPEF of each corner of the ECO layout shrank from 109,197,925 to
74,582,582 bytes; the GDS, abstract and netlists are unchanged, and the
Liberty models and standalone SDC changed with the parasitics.

Both new guards were tried once on a copy of the build: an extraction
that writes no log stops ``make views`` at the log's check, and a log
without an extraction stops the layout step with "views: no extraction".

TM2.c tried again
=================

Beside the views, the sign-off command (1.6d) ran the density
configuration of release 1.0 once more on run 29's GDS (``signoff run
signoff/triangulum_density.toml --only drc``, 44 min at four threads).
The kit's whole deck again found nothing but TM2.c, 25% of TopMetal2 over
the die, on a block that draws no TopMetal2; the row stays pending as a
'tool:' row, and the other five density configurations were not run
again.

The verdict lines of that run::

    OPEN  drc          3 of 4 items passed, 2617 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1828.32, 457.38) in triangulum [open: tool: ...]
    SIGNOFF PARTIAL triangulum_density (not signed off): 0 passed; open: drc; not run: ...

Not run: ``make signoff`` as a whole, since the layouts and the sign-off
configurations did not change; the release record stays run 29.

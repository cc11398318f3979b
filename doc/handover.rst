=========================================
Triangulum-ICS clock mux handover
=========================================

.. sectnum::

Bench
=====

The handover bench simulates the glitch-free clock mux of the final
layout with the delays of its routed wires. The mux and the clock path
from its output to the MODE flop of the register file are cut out of the
final netlist, so that every handover is seen where ``clk_core`` is
created and again at a leaf of its tree. The cut-out contains the two
side synchronizers, the reset synchronizer of side N, the request logic,
the two clock gates, the combiner, the test mux, the buffers of the
source clocks and of ``rst_n``, and the tree buffers to the MODE flop.

A level whose registers take ``clk_core`` through clock gates is also
measured at one flop behind such a gate. At each corner the flop is the
register behind a gate of the core whose clock pin has the shortest high
phase of ``clk_core`` in mode W by timing, so the two corners can
measure different flops, each in a cut-out of its own. The cut-out then
also contains that gate, the tree buffers before and after it, and the
flop. The enable of the gate is tied high and the data, scan and reset
inputs of the flop are tied inactive, so the flop's clock pin sees every
pulse of ``clk_core`` through the gate. The rise and fall delays of the
gate and of its own tree differ, which shortens one phase at its flops,
and this point shows by how much.

The ports of the cut-out are listed below.

============== ========= ================================================
Port           Direction Use
============== ========= ================================================
clk_w          in        Mode W source, Tw = 7.142 ns
clk_n          in        Mode N source, Tn = 9.523 ns
scan_clk       in        Held at 0
scan_mode      in        Held at 0
rst_n          in        Block reset
leaf_D         in        Next mode, at the D input of the MODE flop
leaf_SCD       in        Held at 0
leaf_SCE       in        Held at 0
leaf_RESET_B   in        Reset of the MODE flop
clk_core       out       Mux output (``u_clock_mux/u_clk_out/X``)
gated_w        out       Output of the side W gate
gated_n        out       Output of the side N gate
select         out       Output of the MODE flop
============== ========= ================================================

The SDF of the whole block is written at the slow corner (1.08 V, 125 C)
and at the fast corner (1.32 V, -40 C) from the extraction of the stage
after routing (after the ECO on an ECO layout), which extracts the
layout as sign-off does. The slow corner reads 112% of the nominal
capacitance and the fast corner 88%. Every cell of the cut-out therefore
keeps the delays that its full load gives it. The simulator annotates
the late values of the slow file and the early values of the fast file
on the kit's cell models, in steps of 1 ps, with their timing checks
active.

Each source clock runs in whole cycles of a low phase followed by a high
phase. When it is stopped it ends its cycle and stays low. Every clock
pin of the cut-out therefore sees whole phases from the start of the run
to its end.

Method
======

Reset
-----

Both sources run from time 0 through a reset of 200 ns, so that side W,
which has no reset, comes up through its synchronizer. Six cycles of
``clk_w`` after the release the sources are stopped and the measurement
starts.

Sweep
-----

For each of N offsets the sources are started with the first rising edge
of ``clk_n`` at k Tn/N after that of ``clk_w`` (k = 0 to N-1). Because
4 Tw and 3 Tn differ by 1 ps, the relation between the sources repeats
every Tn/4. An odd N gives each offset a relation of its own in that
interval, Tn/4N apart, which is 24 ps at N = 101. At each offset the bench
waits six cycles of ``clk_core``, hands over to N, waits six cycles,
hands back to W, waits six more and stops both sources for 2 Tn.

The next mode is set at the D input of the MODE flop 1 ns after a rising
edge at its clock pin, and the flop takes it at the following edge, as a
register write would. The handover time runs from the change at the
output of the MODE flop to the rising edge at the mux output that the
first pulse of the new gate brings. A handover that has not ended within
300 ns is counted as a fault.

Figures
-------

The figures taken in each run are listed below.

========================= ===============================================
Figure                    Taken as
========================= ===============================================
Shortest high, low phase  At the mux output, at the clock pin of the
                          MODE flop and at that of the gated flop on a
                          level with clock gates, over the whole sweep
Handover time             Longest and shortest in each direction, in ns
                          and in cycles of ``clk_n``
Phases covered            Bins of 0.1 ns of the new source's phase, since
                          its last rising edge, in which the select changed
Faults                    An unknown level at any clock point, both gate
                          outputs high together, or a missing handover
Timing-check violations   Every check of the cut-out, listed beside the
                          simulation log
========================= ===============================================

The timing checks of the three synchronizer first stages
(``u_sync_w/stage1``, ``u_sync_n/stage1`` and ``u_reset_n/u_sync/stage1``)
are taken out of the SDF. Their data is asynchronous to their clock by
design, and the sweep crosses their setup and hold windows on purpose.
Every other check stays active.

Limits
======

The limits below are those of the specification (Triangulum-ICS feedback
canceller, section Glitch-free clock mux) and of the minimum pulse
width of ``clk_core`` in the func_w constraints. A run passes only when
every figure of both corners is within its limit.

=============================== =========================================
Figure                          Limit
=============================== =========================================
Phase of ``clk_core``           3.5 ns or more, high and low, at every
                                point
Handover time                   6 Tn = 57.138 ns or less
Offsets with a handover         All, in each direction
Phases covered                  16 bins or more, in each direction
Faults                          None
Timing-check violations         None
Delays annotated                Every cell, path and wire of the cut-out
=============================== =========================================

Half a period of ``clk_w`` is 3.571 ns, so the rise and fall delays from
the source to a leaf may differ by 71 ps at most. The worst handover
cases of the specification (section Clock mux structure) are 52.4 ns
from W to N and 47.6 ns from N to W, 4.7 ns and 9.5 ns inside the limit.
Both count a late resolution of a first stage, which the simulation
cannot produce, so the longest times measured are about one cycle of the
new source shorter.

Results
=======

The results below are those of run 33 on the ECO layout of release 1.1
(commit df7ab52).

.. include:: handover_results.rst

Faulty copy
===========

A second run uses a copy of the cut-out whose two side synchronizers are
replaced by wires, so that each side state follows its request at once.
The new gate then opens while the old one still passes its last pulse.
This run must fail with a short low phase of ``clk_core`` at the mux
output at both corners, which shows that the bench sees an overlap of
the gates.

Not covered
===========

The simulation cannot show a metastable first stage, whose checks are
taken out. The reset-to-output arcs of the flops are written as zero,
because the timer leaves them out. They act only while ``rst_n`` is
asserted, which no handover includes. The SDF carries no derates. The
gated flop is chosen by timing, and another gated flop that times within
a few ps of it can simulate slightly shorter (1 ps at the fast corner of
the low-power layout). The scan path of the test mux (``scan_mode`` = 1)
is not simulated. The MODE flop and the gated flop, where there is one,
are the only leaves, and the skew to the others is covered by the clock
check. The enable of the gated flop's gate is held high, so a gate that
opens or closes during a handover is not simulated. Its enable is timed
against ``clk_core`` by the timing checks of the layout.

Running
=======

The make targets of the bench are listed below. ``HANDOVER_OFFSETS`` sets
N (101 by default). The gated flop of each corner is written to
``gated_leaf_slow.txt`` and ``gated_leaf_fast.txt`` beside the SDF, and
its gate is found from its clock pin. On a level without clock gates in
the core both files are empty and the cut-out is as it was. A level with
such gates and no register found behind them fails the run. ``make
lp-pulse-budget`` lists the same flop's high phase pin by pin.

=================== =====================================================
Target              Action
=================== =====================================================
handover            Writes the SDF, cuts out the mux, runs both corners,
                    checks every figure and writes the results table to
                    ``build/handover/results.rst``
handover-bad        Runs the faulty copy, and fails unless both corners
                    show the short low phase
handover-doc        Copies the results table of the last run into this
                    document
=================== =====================================================

=========================================
Clock mux handover on the final layout
=========================================

.. sectnum::

The bench, its method and its limits are described in the datasheet
Triangulum-ICS clock mux handover, which also holds the results table of
the last run. This record keeps the runs that changed the bench. All of
them used the final netlist with sha256 prefix ``437f023a3743``, cut down
to 42 cells, and 101 offsets unless noted.

Width violations at the start
=============================

The bench of run 6 passed every figure but reported three width
violations at each corner, all at the first rising edge that reached a
flop, within 0.25 ns of the start. The slow-corner list is below.

.. code-block:: text

   t    instance                                       check   t_ref  t_event  limit
   203  u_clock_mux/u_sync_w/stage2$_DFF_P_            $width  0      203      249
   224  u_clock_mux/u_reset_n/u_sync/stage2$_DFF_PN0_  $width  0      224      279
   224  u_clock_mux/u_sync_n/stage2$_DFF_PN0_          $width  0      224      279

The limits are the ``WIDTH (negedge CLK)`` entries of these flops in the
SDF, so each check is on a low phase at a clock pin. A run of 1.5 ns at
the slow corner with a VCD of those pins showed each pin at 0 from time 0
and rising at 203 ps (``clk_w``) and 224 ps (``clk_n``). The bench raised
each source at time 0, at the moment it was started, so the low phase
before the first rising edge had no length at the port. At the pins it
lasted only as long as the path from the port, which for ``clk_w`` is
59 ps of wire and 144 ps through its source buffer. The mux output was
still unknown at that time, and no short phase was found at the mux
output or at the MODE flop during the sweep. The cause was therefore the
start of the bench, not the mux.

Each source cycle now begins with a whole low phase and ends with its
falling edge, and the start is placed so that the first rising edges keep
their offset. A VCD of the new start shows the first rising edges at
4.761 ns (``clk_w``) and 4.762 ns (``clk_n``), and no check is violated.
No check was masked or filtered. The figures before and after the change
are compared below.

======================================== =============== ===============
Figure                                   Before          After
======================================== =============== ===============
Timing-check violations, slow and fast   3 and 3         0 and 0
Longest W to N, slow and fast            41.652, 42.292  41.653, 42.293
Longest N to W, slow and fast            39.280, 39.922  39.279, 39.921
Shortest W to N, slow and fast           32.198, 32.839  32.199, 32.840
Shortest N to W, slow and fast           32.232, 32.874  32.231, 32.873
Shortest phase of clk_core, slow         3.563 ns        3.563 ns
Shortest phase of clk_core, fast         3.566 ns        3.566 ns
Phases W to N and N to W, slow           72 and 69       72 and 69
Phases W to N and N to W, fast           72 and 71       72 and 71
Result                                   FAIL            PASS
======================================== =============== ===============

Handover times are in ns. They moved by 1 ps at most, because the new
start rounds to the 1 ps step of the simulator in another place.

Faulty copy
===========

The faulty copy, with the side synchronizers bypassed, failed as it must.
The lines of the run are below.

.. code-block:: text

   FAIL slow mux  shortest low   0.201 ns, limit 3.500 ns
   FAIL slow leaf shortest low   0.292 ns, limit 3.500 ns
   FAIL slow faults 26 (unknown clock, both gates open, no handover)
   FAIL fast mux  shortest low   0.094 ns, limit 3.500 ns
   FAIL fast leaf shortest low   0.089 ns, limit 3.500 ns
   FAIL fast faults 80 (unknown clock, both gates open, no handover)
   FAIL fast timing check violations 3
   handover-bad: the bypassed synchronizers were found

The fast-corner violations are setup checks on the enables of both gates
and a width check at the MODE flop. The handovers of the faulty copy took
2.1 to 12.4 ns.

First-stage checks
==================

The checks of the three synchronizer first stages are taken out of the
SDF. To see that the sweep does cross their windows, a trial with the new
start kept them in. It reported setup violations at ``u_sync_n/stage1``
(2) and ``u_sync_w/stage1`` (1) at the slow corner and at
``u_sync_w/stage1`` (1) at the fast corner, and none at any other cell.
The reset synchronizer's first stage showed none, because its data input
is tied high.

Not checked
===========

The limits of the bench are listed in the datasheet. The scan path of the
test mux and the leaves other than the MODE flop were not simulated.

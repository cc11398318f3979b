=========================================
Clock mux handover on the final layout
=========================================

.. sectnum::

Bench
=====

The clock mux and the clock path from its output to the MODE flop of the
register file were cut out of the final netlist (sha256 b262c6960550 of
``triangulum.v``). The cut-out holds 38 cells: the mux with its
synchronizers and request logic, the source buffers, the buffers of
``rst_n`` and the eight tree buffers to the MODE flop. The layout tool
extracted the routed wires and wrote SDF for the whole block at the slow
corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C), so every cell
keeps the delays that its full load gives it. The simulator annotated the
late values of the slow file and the early values of the fast file, in
steps of 1 ps. Every cell, path and wire of the cut-out was annotated.

``clk_w`` (Tw = 7.142 ns) and ``clk_n`` (Tn = 9.523 ns) were started with
101 offsets of ``clk_n`` against ``clk_w``, Tn/101 apart. Because 4 Tw and
3 Tn differ by 1 ps, the relation between the sources repeats every
Tn/4, and an odd count of offsets gives each one a relation of its own in
that interval, 24 ps apart. At each offset the D input of the MODE flop
was set to N just after an edge at its clock pin, so that the flop took
it at the next edge, and later back to W in the same way. This gives one
handover in each direction.

The handover time runs from the change at the output of the MODE flop to
the rising edge at ``u_clock_mux/u_clk_out/X`` that starts the first pulse
of the new gate. The pulse widths are the shortest phases over the whole
run, at the mux output and at the clock pin of the MODE flop. The limits
are 3.5 ns for every phase and 6 Tn = 57.138 ns for a handover.

Results
=======

The handover times of ``make handover`` are below, with the number of
distinct phases (in bins of 0.1 ns) that the new source had at the select
change.

=========== ========== ============ ============= ============ ========
Corner      Direction  Longest      Shortest      Phases       Result
=========== ========== ============ ============= ============ ========
slow        W to N     41.531 ns    32.031 ns     71           PASS
slow        N to W     39.078 ns    32.030 ns     68           PASS
fast        W to N     42.208 ns    32.755 ns     71           PASS
fast        N to W     39.828 ns    32.780 ns     68           PASS
=========== ========== ============ ============= ============ ========

The shortest phases of ``clk_core`` are below. The high phase is that of
``clk_w`` (3.571 ns) less the difference between the rise and fall delays
of the path.

=========== ============== ============ ============ ========
Corner      Point          High         Low          Result
=========== ============== ============ ============ ========
slow        mux output     3.531 ns     3.611 ns     PASS
slow        MODE flop      3.528 ns     3.614 ns     PASS
fast        mux output     3.560 ns     3.582 ns     PASS
fast        MODE flop      3.568 ns     3.574 ns     PASS
=========== ============== ============ ============ ========

No clock was unknown after the reset, the two gates were never open
together, and no timing check was violated at either corner.

Faulty copy
===========

``make handover-bad`` runs the same bench on a copy of the cut-out whose
two synchronizers are bypassed, so that each side state follows its
request at once. The new gate then opens while the old one still passes
its last pulse, and the run fails:

.. code-block:: text

   FAIL slow mux  shortest low   0.238 ns, limit 3.500 ns
   FAIL slow leaf shortest low   0.241 ns, limit 3.500 ns
   FAIL slow faults 16 (unknown clock, both gates open, no handover)
   FAIL slow timing check violations 1
   FAIL fast mux  shortest low   0.109 ns, limit 3.500 ns
   FAIL fast leaf shortest low   0.101 ns, limit 3.500 ns
   FAIL fast faults 75 (unknown clock, both gates open, no handover)
   FAIL fast timing check violations 1

The violations are a pulse width check at the MODE flop (slow) and a
setup check on the enable of the side W gate (fast). The handovers of the
faulty copy took 2 to 12 ns.

Not covered
===========

The simulation cannot show a metastable first stage. The timing checks
of the three first stages (``u_sync_w``, ``u_sync_n`` and the reset
synchronizer of side N) are taken out of the SDF, so each takes the value
at its clock edge. In a trial run at the slow corner with them left in,
three setup violations were reported at ``u_sync_n`` and ``u_sync_w`` and
none elsewhere, so the sweep does cross their windows. The worst cases of
the specification (52.4 ns and 47.6 ns) count a late resolution of a
first stage, which is why the longest times seen here are about one cycle
of the new source shorter.

The layout tool writes the reset-to-output arcs of the flops as zero,
because the timer leaves them out. They act only when ``rst_n`` is
asserted, which no handover includes. Both corners use the one extraction
of the routed wires, and the SDF carries no derates. The scan path of the
test mux (``scan_mode`` = 1) was not simulated, and the MODE flop is the
only leaf. The skew to the other leaves is covered by the clock check.

==================================
Run 9: release run
==================================

Commit cfe4e8b was cloned into an empty folder beside the locked limits,
and ``make signoff`` was run as one command on four threads, without
``--record``, so that the record check compared the figures with those
that run 8 recorded. It took 25 min. The layout is bit for bit that of
run 8 (final netlist SHA-256 3675f74d1ba0), and every sign-off figure
equals run 8's.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1008 s
   PASS  mutants      2 of 2 items passed, 1128 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS triangulum: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: 0 steps failed

Every own check passed, and the hand-off views were written and read
back.

=================== =======================================================
Check               Result
=================== =======================================================
check-floorplan     11 of 11 (die 3656.64 x 914.76 um, 51.8%)
equivalence         EQUIVALENT, placed and routed netlists
scan-shift          9 of 9, chains of 806 and 807 flops (6,451 scan flops)
xcheck              5 of 5
clock-check         slow: insertion 2.377 / 2.363 / 2.022 ns (W / N /
                    shift), skew 0.312 ns, clk_ring 0.011 ns; fast: 1.040 /
                    1.034 / 0.883 ns, skew 0.135 ns, clk_ring 0.006 ns
handover            shortest phase 3.528 ns, longest handover 42.346 ns
                    (4.45 cycles of clk_n), no timing-check violation
worst-paths         as in run 8
views               15 files, every read-back passed
=================== =======================================================

Continuous integration (``.ci/run``, empty HOME) took 8 min 0 s from a
clean checkout of commit c583704, whose RTL, constraints and flow are
those of this run, while this run was going on beside it.

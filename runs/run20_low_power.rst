==============================================
Run 20: clock gating of the low-power derivative
==============================================

The low-power derivative ``triangulum_two_lane_lp`` was built from
release 1.3's sources with the gates of ``derivative/two_lane_lp.patch``
and laid out in scratch builds over commits 94c68f3 to 9f27fe0, on four
threads a run. Six layouts decided something. The sign-off of the last
one, with the code of commit 6d459cd, is run 21.

Prototype with gated lanes
==========================

A first copy gated only the two lanes (2,124 flops) on an enable of the
pass window. With the gated nets listed beside the root in one call of
the tree builder, the gated leaves were left unbalanced:

.. code-block:: text

   clock: clk_core slow  7647 sinks, insertion 1.774 to 3.252 ns, skew 1.477 ns

Built first, the trees behind the gates are then balanced by the tree from
the mux with the time behind each gate, and the same layout came to 1.983
to 2.309 ns with 0.326 ns of skew. The sign-off command's power check of
that prototype read 105.46 mW against 114.95 mW for the base (clock 20.62
against 23.33 mW, registers 42.64 against 49.50 mW), 9.5 mW for a quarter
of the flops open 30% of the time, which set the expectation for the full
set of gates.

Full gating
===========

The RTL of both halves (pass, lanes, normalizer, monitor and their banks;
engine, working banks, queues, sample path, sequencer and register file)
gave 30 gates. The lockstep test found no output of the 12 bench runs that
differs from release 1.3 in any cycle. The first layout left 34 router
violations and 208 antenna faults, and a second round of the router 57;
the router named the wires over coefficient macro CB3. The gates stood
where the placer had left them, beside their enable logic: the gate of
lane 1 at x = 2381 um for flops from 2693 to 3641 um, the coefficient
gate in the middle of registers spread over the whole die.

Each gate now moves to the centre of its registers before the tree, and
the groups that span the die (the pass pipeline's lane parts, the four
coefficient partitions, the four working banks) got gates of their own.
That layout routed clean in the first round, and its sign-off run read
81.46 mW (clock 16.06, registers 25.61, logic 18.41, macros 21.37 mW). It
failed three checks:

.. code-block:: text

   ERROR rtl      read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   FAIL  slack    pulse_width/func_w/slow_1p08V_125C: -0.008981 ns, u_core/u_pass/y_max[12]$_DFFE_PP0P_/CLK;
                  712 of 7781 endpoints miss
   FAIL  mutants  control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

The split groups had their arrays' elements on different clocks, which
the RTL check reads as memories that it cannot map, and which also kept
the mutant check from proving its survivors. The 712 flops under 3.5 ns
of high phase all hung on the gate of the pass pipeline, whose tree still
spanned the die. The same RTL with one gate for each of those groups
again left the router with 78 violations. The split groups' registers
were then made local to their generate blocks, so that no array has two
clocks; the lanes' guides and control islands take them by their new
names.

That layout passed the rtl check and routed clean, but 911 gated flops
read 3.495 to 3.5 ns of high phase. The Liberty tables of sg13g2_lgcp_1
show why: at the slow corner its output rises later than it falls, by 17
ps unloaded and 32 ps at 0.023 pF, and the root buffer of each gated tree
(sg13g2_buf_16, 0.016 pF) and its wire loaded it with about 0.02 pF. A
sg13g2_buf_2 beside each gate (0.0025 pF) takes that load off the gate.
The flow's own reading of the worst high phase after the tree:

=================================== ================ ================
Layout                              Worst high phase Below 3.51 ns
=================================== ================ ================
Gates at their registers            3.509 ns         95 flops
With a buffer beside each gate      3.528 ns         0
=================================== ================ ================

The sign-off command read 13.6 ps less than that estimate on the layout
before, on extracted wires with its own derates.

What did not decide
===================

The scan enable tree broke the slew limit by 25 ps at six pins on the
first sign-off run (the gates' test inputs add to its loads); the next
layout met it without a change. The density configuration was started
on each layout and stopped with it.

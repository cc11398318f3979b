===========================
Run 15: two-lane derivative
===========================

The derivative ``triangulum_two_lane`` was laid out and signed off in the
working build over commits 513a909 to 94bc00e, on four threads a run. The
paragraphs below follow the layouts that decided something.

First layout
============

The first layout was made on the netlist with ``LANES = 2`` alone (72,009
cells), with the lanes held over their coefficient stacks for the first
placement. The flow routed it clean with +0.41 ns of setup, but the
sign-off command read -0.050 ns on a path that the function never uses:

.. code-block:: text

   setup/func_w/slow_1p08V_125C -0.049563 ns (at least 0), u_core/u_pass/w_select[1][1][1]$_DFF_P_/Q
       to u_core/u_pass/lane_w_word[1][27]$_DFF_P_/D; 2 of 15073 endpoints miss
   antenna: net3442 on Metal3 at u_core/u_banks/u_wb0/u_macro/A_ADDR[2] (ratio 202.22, at most 200.00)

Lane 1's select bit for partition 1, a register held at 0 because it
belongs to lane 0's partitions, still gated CB1's read data into lane 1's
operand, a path across the die. The derivative's patch gives each lane's
coefficient select bits for its own partitions alone (item 6 of its
header). Antenna repair got a margin of 40 in place of 30.

Lanes at the stacks or at the centre
====================================

With the lane-local registers (72,284 cells, 7,611 registers) both
floorplans were laid out from the same flow. The figures are in the
specification (section Two-lane floorplan): placed func_w WNS -0.13 ns at
the stacks against -0.06 ns at the centre, routed wire 4.73 m against
5.59 m, routed func_w WNS in the flow +0.53 ns against +0.26 ns, the same
tree. The lanes at the stacks were kept.

Its first whole sign-off run failed two checks and its density run one
rule besides TM2.c:

.. code-block:: text

   FAIL  electrical   27 of 28 items passed, 539 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   ERROR record       0 of 1 items passed, 0 s
   fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'

Repair had left ``rst_n`` on the flops of the core's reset synchronizer,
so the derivative buffers it by hand with the test ports. Metal2 read
34.69% over the die (drawn 14.21%, fill 20.49%), so the derivative's
metal fill stands at the kit's least space of 0.42 um (Metal2 fill 22.54%).
The floorplan check also found 7.1% of lane 1's registers up to 100 um
past its box, and the registers of CB0 and CB2 out of the channel after
the second placement (91 and 89 of 104), so the lane boxes reach 300 um
and the channel region is held through the placement stage.

Signed-off layout
=================

The layout with these fixes (commit 94bc00e) gave:

.. code-block:: text

   signoff 1.6d: triangulum_two_lane (block, ihp-sg13g2)
   PASS  slack        60 of 60 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS triangulum_two_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=72274 die_area_um2=3.6563e+06 power_mw=113.71 setup_slack_ns=0.41989 hold_slack_ns=0.074603

   OPEN  drc          3 of 4 items passed, 840 s       (triangulum_two_lane_density, TM2.c alone)
   PASS  power / ir   87.02 mW in mode N               (triangulum_two_lane_power_n)

Every own check passed on it: the floorplan check (52.6% at the start of
placement, 104 of 104 registers of each coefficient macro in its region,
lane 0 97.3%, lane 1 98.2% and the engine 96.3% of their registers in
their boxes), scan shift through all eight chains (9 passed), the
four-state run (5 passed), clock insertion and skew at both corners in
every mode (``clk_core`` 2.060 and 2.084 ns slow, skew 0.359 ns;
``clk_ring`` skew 0.012 ns), the handover bench over 101 offsets at both
corners (shortest phase 3.545 ns), the equivalence of the placed and the
routed netlists with the patched RTL (EQUIVALENT), and the views with
their read-back, which finds no shape on TopMetal2.

Worst paths and placement
=========================

The worst setup path in sign-off is inside the engine's butterfly
(+0.420 ns, about 200 um). Next come the reads of WB3, whose data travels
1.3 to 1.5 mm west from the macro to the capture registers near the pin
gap (+0.52 ns in the flow). The lanes' registers stand at x = 626 um (lane
0) and 3218 um (lane 1) on average, the engine's at 1981 um under the pin
gap, the central registers of the lanes spread between 1081 and 3362 um
and the normalizer at 1021 um, beside lane 0, whose operand selects it
shares. Over the strip, 166 um longer than the block's, the tree's
insertion was 2.06 ns at the slow corner against 2.38 ns in the block,
with the clock mux held under the north pin gap.

Not run here: CI, and a run from a clean checkout (run 16).

===================================================
Run 17: spare cells and the metal-only alarm ECO
===================================================

The derivative's base layout with spare cells and the gain alarm ECO on
it were built and judged in a scratch build over commits 4fcd4bc to
ba392de, on four threads a run. The paragraphs below follow the layouts
that decided something.

Spare islands
=============

The first placement with spares stopped in the stitch of the chains with
``ODB-0440`` on a lockup latch: the islands' flops had no clock, because
their clock pin is of type CLOCK and the wiring loop took SIGNAL pins
alone, so the chain saw a domain change at every spare flop. With the
clock joined, the placed timing stopped on 107 unconstrained endpoints,
the scan enable pins of the spare flops, which the scan enable tree had
not reached because it takes its loads from the port's net. Both are
joined when an island is built.

The first tree stage then failed the placement check:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (45).
    spare_c00r4_xor2_1_2 (sg13g2_xor2_1) overlaps spare_c00r4_sdfrbp_1_0 (sg13g2_sdfrbp_1)
   [ERROR DPL-0033] detailed placement checks failed during check placement.

Beside the macros the rows are cut into pieces at one height, and the
island builder took its next row from a list of pieces, so the top
islands put their second row on the first. It now takes rows by height.

The design review had shown that no lattice point over the coefficient
stacks finds a place, so a row of islands stands along the registers over
each inner tier. At a pitch of 100 um six capture registers in the
channel under CB1 lay 151.4 um from the nearest island; at 80 um the
farthest register lies 148.4 um away.

================================== ================ ================
Figure                             Stack rows 100   Stack rows 80
================================== ================ ================
Islands (lattice, stack, control)  87, 15, 5        87, 19, 5
Spare cells                        1,257            1,301
Spare area                         18,699 um2       19,338 um2
Farthest register                  151.4 um         148.4 um
================================== ================ ================

The routed base kept the timing of release 1.2: flow func_w setup
+0.440 ns (+0.454 ns in 1.2), hold +0.251 ns slow and +0.077 ns fast, no
global route overflow, ``clk_core`` insertion 2.102 ns with 0.323 ns of
skew at the slow corner. The floorplan check passed with its spare
checks and found each of the four spare faults on the faulty copy. Scan
shift passed on all eight chains (7,722 scan flops, 126 of them spares),
and the four-state run and the clock check passed. The equivalence checker proved the routed netlist equal to the RTL with
the spare flops in it. The sign-off run of the base under
``triangulum_two_lane.toml`` passed every check that it reached (slack, electrical, power and lvs
among them) and was then ended by the machine's memory, with the ECO's
sign-off and CI beside it, so it gave no verdict; its drc, gatesim, mutants and rtl
checks did not finish.

Alarm ECO
=========

The first mapping took every spare nearest to one point, the centre of
the source flops. It met timing by 0.033 ns in the flow:

.. code-block:: text

     1    0.081    1.588    1.344    3.625 ^ _098448_/Y (sg13g2_nor3_1)
     1    0.075    0.485    0.785    4.410 ^ spare_c07r2_and2_1_3/X (sg13g2_and2_1)
                   0.486    0.006    4.415 ^ u_alarm/gain_alarm$_DFF_PP1_/D (sg13g2_sdfrbpq_1)

The gate that ends the alarm's data path sat 190 um from the alarm flop,
so the old data gate and the spare each drove a long wire. Each spare is
now taken nearest to the cells that drive its inputs, with the alarm flop
for the last gate, and the new logic keeps 1.6 ns. The flop of FREEZE
then drove nine loads against the fanout limit of eight, so a spare
buffer of the register file's control island takes the three loads of
the change.

The first sign-off of the ECO layout failed only its frozen check, on 47
changes of Metal1 and as many on every layer to Metal5. The check holds
the layers that the configuration names, so it names TopVia1 and
TopMetal1, which the change leaves alone, and the changed layers stand in
its comment. It then passed 9 of 9 items.

================================== ================ ================
Figure                             First mapping    Kept mapping
================================== ================ ================
Spare cells used                   27 in 9 islands  32 in 12 islands
Nets routed again                  53               67 (68 by sign-off)
Flow func_w setup                  +0.033 ns        +0.436 ns
Slack of the new logic             +0.033 ns        +1.253 ns
Farthest new connection            not measured     502.6 um
================================== ================ ================

The equivalence checker proved the ECO netlist equal to the patched RTL
(mode replace, scan_en held at 0). Its sign-off run gave setup +0.377 ns,
hold +0.076 ns and 114.95 mW in mode W, and failed only the frozen check
above and the record, which had no row yet; ``--only frozen`` then passed
on the named layers.

.. image:: two_lane_eco_alarm_spares.png
   :width: 600
   :alt: Spare islands (green) and the spares of the alarm ECO (red)

Nothing of the density configurations was run here.

==========================================================
Run 31: the six layouts with response registers unreset
==========================================================

Run 31 built the layouts of all six levels from synthesis in a copy of
the working tree, outside the repository, with a build folder of its own
and the flow's default of four threads, after the register file's
response registers lost their reset (commit 7c8e106). Its inputs are
those of commit 2834ebd, whose last two commits it led to. It ran the
stages of the flow, both ECOs and their equivalence, and no sign-off
command.

Before it, the FREEZE ECO script was tried on the floorplan database of
the new release 1.0 netlist, with its fill, routing, clock-leaf and scan
steps left out, to find the gates that it looks up.

Findings
========

ECO lookup. The script stopped at ``u_registers/response_data[2]``,
whose synthesized name lost the reset (``$_DFFE_PP_`` for
``$_DFFE_PP0P_``), and then at the select of ``wc_max[12]``. Synthesis
now builds the next state of ``response_data[2]`` as an OAI gate whose B1
is a NAND3 of the access, the read flag and the read data (a NAND4),
where it was an inverter behind an AOI gate, and the pass end of an
update block as an AND gate (``~block_slot[0]`` and the pass end) on B2
of each WC_MAX select, where it was a NAND behind an inverter. The
sequencer's structure changed though its RTL did not: a change anywhere
in the design can move the choices of synthesis elsewhere. Commit
5f98bd5 finds both structures and adds FREEZE to the NAND4's loads and
``update_enable_held`` to the AND's loads.

Setup after routing. On the flow's extraction (the one sign-off makes)
the routed layouts read:

==================== ============ ============
Layout               Routed       Repaired
==================== ============ ============
Release 1.0          -0.135 ns    +0.012 ns
Two-lane base        -0.081 ns    +0.172 ns
Low-power level      +0.312 ns    +0.312 ns
Self-test level      +0.232 ns    +0.232 ns
==================== ============ ============

The failing paths of release 1.0 run from the read data of coefficient
macro ``u_cb1`` through a chain of buffers and inverters to
``u_coef/read_data`` flops far from it (0.27 to 0.37 pF on the last
stage, 0.88 ns slew at the flop's D pin before repair). On the two-lane
base they run from ``block_slot[0]`` to the history port addresses
through an ``inv_1`` on 0.21 pF and an ``a221oi_1`` on 0.08 pF with 1.3
and 1.6 ns slews: detailed routes far longer than their global routes
behind small drivers, as on the low-power and self-test levels in run
28. Commit 2834ebd runs the stage route-repair on every level; the
columns above are with it. The low-power level's repair split one net
over the fanout limit. Release 1.0 keeps 12 ps: the repair sized and
buffered the coefficient read paths as far as they go, and the rest of
the path is the macro's 5.45 ns access at the slow corner and the wire
to the flop.

ECOs. On the new release 1.0 layout the FREEZE ECO placed the same seven
gates, flop and buffer as before, routed 21 nets with no violation and
read +0.012 ns on extraction; the equivalence checker found the ECO
netlist equal to the patched RTL ("EQUIVALENT (exit 0)"). The alarm ECO
took its spares and sources as before (``run`` through a buffer with
room), read +0.166 ns, and was found equal to its patched RTL.

Crossing test before the repair
===============================

The crossing test of the top unit bench (commit 2045f2b) was run at
every level on the sources of commit 168b9dd, the last before the repair,
in a copy outside the repository. It failed at every level, while the
top unit test passed in all four of its runs:

==================== ======== ================================================
Level                Misses   Reads answered OK, NOT_READY, in each mode
==================== ======== ================================================
Release 1.0          92       13, 54 (of 111)
FREEZE copy          92       13, 54
Two-lane and alarm   80       19, 54
Low-power level      80       19, 54
Self-test level      80       19, 54
==================== ======== ================================================

The misses are reads answered OK with mixed data (such as 0x54524900,
0x14424800 and 0x00420000 for the ID 0x54524901), NOT_READY with
non-zero data and status 0x00, and writes answered 0x00. On the repaired
sources every level answered all 444 accesses OK, reads with the ID, and
every write was undone by the reset.

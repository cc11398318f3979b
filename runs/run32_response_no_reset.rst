==========================================================
Run 32: the six layouts with response registers unreset
==========================================================

``make signoff SIGNOFF_ARGS=--record`` of commit 2834ebd ran from a clean
clone beside the lock with an empty build folder, on 15 cores, from 06:48
to 09:27, when it was stopped during the density runs of its two ECO
layouts to take the repairs below. It built the six layouts from
synthesis with the register file whose response registers have no reset
(commit 7c8e106), each through the route-repair stage (commit 2834ebd),
and repeated both ECOs on their new bases. CI ran beside it at commit
81ee3a3.

Verdicts
========

The sign-off command gave SIGNOFF PASS for all six layouts under their
own configurations, 29 checks on each level and 30 on each ECO, and the
equivalence checker proved both ECO netlists equal to their patched RTL.
The own checks of release 1.0, the two-lane base, the low-power and the
self-test levels passed ("signoff-release", "signoff-two-lane",
"signoff-lp" and "signoff-mbist: 0 steps failed"). Three own checks
failed on the ECO layouts:

=================== ================ ==================================================
Layout              Check            Finding
=================== ================ ==================================================
Release 1.1, ECO    check-floorplan  scan_chains: 8 chains of 807, 807, 808, 806, 806,
                                     806, 806, 806 flops
Release 1.1, ECO    scan-shift       all 6452 scan flops shifted, lengths 806 to 808
Release 1.3, alarm  check-floorplan  coef_registers: CB2 103 of 104
=================== ================ ==================================================

Setup at the slow corner on sign-off's reading: +0.015 ns on release 1.0
and its ECO, +0.172 ns on the two-lane base, +0.167 ns on the alarm ECO,
+0.313 ns on the low-power level and +0.232 ns on the self-test level.
Hold at the fast corner: +0.053 ns on release 1.0 and its ECO, +0.076 ns
on the two-lane levels, +0.070 ns on the low-power level and +0.075 ns on
the self-test level.

CI at 81ee3a3 passed the block, derivative and low-power groups and
failed the self-test group at mbist-check-floorplan-bad: "the
coef_registers fault was not found".

Causes and fixes
================

FREEZE ECO scan chain. The script put FREEZE just ahead of MODE, whose
chain it took to be one of the shorter ones. On the new layout MODE is on
a chain of 807 flops, so the ECO made it 808 against 806. Commit 77cb015
traces the chains and joins a shortest one, ahead of its flop of the
core clock nearest to MODE.

Channel registers after placement. The registers of CB0 and CB2 are held
in the channel under the inner tier through placement and let go before
the clock tree. The tree's legalization moved the capture register
``u_coef/port_data[2][0]`` of CB2 from the inner end of its box (x =
3028.80 um) 0.48 um west, out of it. The base's floorplan check reads the
placement stage and passed; the alarm ECO's check reads the ECO layout,
which keeps the base's final placement, and failed. Read on the final
layouts in the same way, the self-test level also had one register of
CB2 outside (``g_partition[2].data[1]``, 4.32 um west) and one named
register of CB0 outside its box; the low-power level had none. Commit
df7ab52 ends each channel's placement region 5 um inside the inner end of
the box. A 10 um inset at both ends was tried first in a copy of the
working tree and left 23 routing violations on TopMetal1 over CB3 on the
low-power layout; 10 um at the inner end alone put a collar register of
the self-test level 152.6 um from a spare island (limit 150 um).

Floorplan fault. The derivative's planted fault moved the register named
``read_data[150]`` out of CB3's rows. On the new self-test netlist that
register is not one that the check reaches from CB3's pins through
buffers, so the check still counted 120 of 120. Commit 4e576a3 moves the
first register that the check's own walk reaches.

Not run or not kept: the density runs of the two ECO layouts were
stopped; the other four density configurations found TM2.c alone. The
figures of this run are not carried into the documents, since run 33
rebuilds every layout at the fixed commit.

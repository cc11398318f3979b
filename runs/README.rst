===============
Triangulum runs
===============

The table lists every run that decided something, with the stage it
reached and its main figures. Setup and hold slacks are at the slow
corner in func_w unless marked, with 5% derates and the specification's
uncertainties. The records beside this file give the paths, causes and
fixes. signoff.csv holds the figures of the last whole sign-off run, as
the sign-off command's --record writes them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Router and DRC violations
     - Cells, std-cell area
   * - 1
     - 4eb4df4
     - Synthesis, LANES = 1 and 2
     - +0.21 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 59,619, 814,874 um2 (LANES = 1); 70,326, 958,891 um2 (LANES = 2)
   * - 2
     - 1f152e4
     - Placement
     - -3.54
     - -366.7
     - -0.70 (no hold repair)
     - n/a
     - n/a
     - 65,889 placed, 1,745,403 um2 with macros
   * - 3
     - 21bb91f
     - GDS, on the placement of run 2
     - +0.280 (routed)
     - 0
     - +0.068 (fast)
     - 0 (55 with track reservation)
     - 0
     - 96,979 fill cells
   * - 4
     - d0da9c7
     - GDS, retimed RTL, 52% outline
     - -1.29 placed, +0.290 routed
     - -52.3 placed, 0 routed
     - +0.080 (fast, routed)
     - 0
     - 0
     - 60,038, 827,196 um2
   * - 5
     - d0da9c7
     - Whole sign-off run on run 4
     - +0.250 (sign-off)
     - 0
     - +0.079 (sign-off)
     - 0
     - 0
     - 60,028 synthesized, 1,026,300 um2 placed
   * - 6
     - 5af70ab
     - GDS and whole sign-off run
     - -0.44 placed, +0.139 sign-off
     - -13.8 placed, 0 sign-off
     - +0.073 (sign-off)
     - 0
     - 0
     - 60,021 synthesized, 1,023,970 um2 placed
   * - 7
     - fc5a836
     - make signoff from a clean checkout, SIGNOFF PASS
     - -0.44 placed, +0.139 sign-off
     - -13.8 placed, 0 sign-off
     - +0.073 (sign-off)
     - 0
     - 0
     - 60,021 synthesized, 1,023,970 um2 placed
   * - 8
     - b1e81e1
     - make signoff from a clean checkout, SIGNOFF PASS, rtl register by register
     - -0.031 after the tree, +0.087 sign-off
     - -0.188 after the tree, 0 sign-off
     - +0.079 (sign-off)
     - 0
     - 0
     - 59,867 synthesized, 1,018,546 um2 placed
   * - 9
     - cfe4e8b
     - Release run, make signoff from a clean checkout, SIGNOFF PASS
     - -0.031 after the tree, +0.087 sign-off
     - -0.188 after the tree, 0 sign-off
     - +0.079 (sign-off)
     - 0
     - 0
     - 59,867 synthesized, 1,018,546 um2 placed
   * - 10
     - 6d50774
     - Release 1.0, make signoff from a clean checkout, SIGNOFF PASS
     - -0.031 after the tree, +0.087 sign-off
     - -0.188 after the tree, 0 sign-off
     - +0.079 (sign-off)
     - 0
     - 0
     - 59,867 synthesized, 1,018,546 um2 placed
   * - 11
     - 46c4c7e to 4cab394
     - ECO of CTRL.FREEZE on release 1.0's database, ECO sign-off (bench, frozen clock tree and record open), density on the release GDS
     - +0.087 sign-off
     - 0 sign-off
     - +0.079 (sign-off)
     - 0
     - 0
     - 8 cells added, 0 moved, 31 nets rerouted; 59,795 synthesized
   * - 12
     - 51ce021
     - make signoff from a clean checkout: release 1.0 rebuilt bit for bit and the ECO, SIGNOFF PASS for both, with fill on TopMetal2 (withdrawn)
     - +0.087 sign-off
     - 0 sign-off
     - +0.079 (sign-off)
     - 0
     - 0
     - 8 cells added, 0 moved, 31 nets rerouted; 59,795 synthesized, 1,018,702 um2 placed
   * - 13
     - 127f410
     - Release 1.1, make signoff from a clean checkout: release 1.0 rebuilt bit for bit and the ECO; SIGNOFF OPEN for both on TM2.c alone (pending, tool)
     - +0.087 sign-off
     - 0 sign-off
     - +0.079 (sign-off)
     - 0
     - 0 router; drc: TM2.c only
     - 8 cells added, 0 moved, 31 nets rerouted; 59,795 synthesized, 1,018,702 um2 placed
   * - 14
     - 6775894
     - Density under its own configurations, on the layouts of run 13 rebuilt bit for bit: SIGNOFF PASS for release 1.0 and the ECO; the density configurations open on TM2.c alone (pending, tool)
     - +0.087 sign-off
     - 0 sign-off
     - +0.079 (sign-off)
     - 0
     - 0 router; density: TM2.c only
     - as run 13
   * - 15
     - 513a909 to 94bc00e
     - Two-lane derivative: first layout (cross-die select paths), lanes at the stacks against the centre, SIGNOFF PASS on the fixed layout; density open on TM2.c alone
     - +0.420 sign-off (first layout -0.050)
     - 0 sign-off
     - +0.075 (sign-off)
     - 0
     - 0 router; density: TM2.c only
     - 72,274 synthesized, 68,210 logic cells; die 3823.20 x 956.34 um
   * - 16
     - d9bf064
     - Release 1.2, make signoff from a clean checkout: release 1.0 and the ECO rebuilt bit for bit, the derivative built; SIGNOFF PASS for all three, density open on TM2.c alone (pending, tool)
     - +0.087 (block), +0.420 (derivative) sign-off
     - 0 sign-off
     - +0.079 (block), +0.075 (derivative)
     - 0
     - 0 router; density: TM2.c only
     - as runs 13 and 15
   * - 17
     - 4fcd4bc to ba392de
     - Derivative's base with 111 spare islands and the metal-only alarm ECO on it, in a working build: islands overlapping in cut rows and reach 151.4 um fixed; ECO first at +0.033 ns, then +0.436 ns with each spare taken near its connections; ECO equal to the patched RTL; ECO sign-off failed only frozen (layers named as held) and record; the base's sign-off ended by memory after lvs
     - +0.377 sign-off (ECO), +0.440 flow (base)
     - 0 sign-off
     - +0.076 (sign-off, ECO)
     - 0
     - 0 router; density not run
     - 72,231 synthesized; 1,301 spare cells, 19,338 um2; ECO 0 cells added or moved, 68 nets rerouted
   * - 18
     - 5323b49
     - Release 1.3 make signoff from a clean checkout, under way when recorded: SIGNOFF PASS for release 1.0, the derivative's base with spares and the alarm ECO; own checks views (both derivative layouts), power-shift (base) and scan-shift (ECO) failed; 1.1 ECO and density runs not ended
     - +0.379 (base), +0.377 (ECO) sign-off
     - 0 sign-off
     - +0.076 (sign-off)
     - 0
     - 0 router; density not ended
     - as run 17; ECO equal to the patched RTL
   * - 19
     - 0903e95
     - Release 1.3 record, make signoff from a clean clone (code of d0ed4ca): SIGNOFF PASS for release 1.0, the 1.1 ECO layout, the derivative's base with spares and the alarm ECO, every own check passed on all four; density (whole deck) open on TM2.c alone for 1.0, the base and the ECO; the 1.1 density run not ended at the record (stand-in run by hand at four threads)
     - +0.379 (base), +0.377 (ECO), +0.087 (block) sign-off
     - 0 sign-off
     - +0.076 (derivative), +0.079 (block)
     - 0
     - 0 router; density: TM2.c only
     - as run 18, netlists and databases byte for byte
   * - 20
     - 94c68f3 to 9f27fe0
     - Low-power derivative, six layouts: gated lanes alone (105.46 mW); 30 gates where the placer left them (router 34, then 57 violations over CB3); gates at their registers with split groups (81.46 mW; rtl failed on arrays with two clocks, 712 flops under the 3.5 ns pulse, mutants 65% control); one gate for each spanning group again (router 78 violations); generate-local registers (pulse 3.495 ns at 911 flops); a buffer beside each gate (3.528 ns after the tree)
     - +0.28 sign-off (split groups); +0.331 flow (last)
     - 0
     - +0.076 (flow, fast)
     - 0
     - 0 router (last three but one)
     - 72,526 synthesized; 41 gates, 7,108 gated flops
   * - 21
     - 6d459cd (scripts 6159bc9)
     - Low-power derivative sign-off by hand: SIGNOFF PASS (29 checks, with --record beside the lock), 81.78 mW against 92.0; power in modes N (63.40 mW) and shift; lockstep test and every own check passed, the clock check and handover bench after their scripts were mended; density: TM2.c only; make signoff of all five layouts not run
     - +0.074 sign-off
     - 0 sign-off
     - +0.075 (sign-off, fast)
     - 0
     - 0 router; density: TM2.c only
     - 87,253 placed cells, 57.5% utilization
   * - 22
     - c2b53ef
     - The flow's routed timing against sign-off, on the layouts of runs 19 and 21: nominal capacitance at the slow corner (sign-off takes 112%) and the router's extractor (7.6% more capacitance on the median net) were the cause; a stage after routing and after each ECO now reads with sign-off's extraction
     - +0.073 (lp), +0.378 (base), flow after; +0.331 and +0.440 before
     - 0
     - +0.075 (lp), +0.076 (base), fast
     - n/a
     - n/a
     - layouts unchanged
   * - 23
     - c2b53ef
     - Release 1.4 record, make signoff of all five layouts from a clean clone (three lines, first run): SIGNOFF PASS for 1.0, the 1.1 ECO, the two-lane base, the alarm ECO and the low-power level, every own check passed; density (whole deck) open on TM2.c alone for all five; 3 h 43 min (lines 2 h 24, 3 h 42, 2 h 25), peak 44.6 GiB
     - +0.087 (1.0, 1.1), +0.379 (base), +0.377 (ECO), +0.074 (lp) sign-off
     - 0 sign-off
     - +0.079 (block), +0.076 (derivative), +0.075 (lp)
     - 0
     - 0 router; density: TM2.c only
     - netlists and databases as runs 19 and 21, byte for byte
   * - 24
     - 19b64b8 on the layouts of c2b53ef
     - The own checks (clock check, handover bench, worst paths, pulse budget, power in shift) moved from the router's nominal extraction onto that of the routed-timing stage, and the handover bench finds its gated leaf by timing: shortest gated leaf 3.516 ns (lp, slow), insertion +0.07 to +0.18 ns and skew up to +0.07 ns on every layout, worst paths within 2 ps of sign-off
     - +0.073 (lp), +0.378 (base), +0.089 (1.0) worst paths after; +0.331, +0.440, +0.261 before
     - n/a
     - n/a
     - n/a
     - n/a
     - layouts of run 23, unchanged
   * - 25
     - d8278fe (patch), flow of f0920bf
     - Memory self-test level, four layouts in a working build: guide for the register file and controller, CB collars in their regions, BIST hold met at the registers (198 delay cells for 1,400 pins); third layout failed electrical (scan_en tree slew 2.60 ns, WB0 staging register 325 fF), fixed; fourth layout passed every sign-off check but record (no row yet), 82.60 mW, 53.08 mW during a self-test, bench_mbist_cycles 12,296
     - +0.421 sign-off, +0.419 flow
     - 0 sign-off
     - +0.074 (sign-off, fast)
     - 0
     - 0 router, 0 antenna; density not run
     - 73,754 synthesized, 88,413 placed; 53.5% start, 58.7% final
   * - 26
     - f0920bf (views 62ef894)
     - Memory self-test level, its own line of make signoff from a clean clone (make signoff-mbist SIGNOFF_ARGS=--record): SIGNOFF PASS (28 checks), density open on TM2.c alone, power N, shift and during a self-test, lockstep against 1.4, gating plan, planted faults and every own check passed but the views (STA-3441 on the BIST_EN bound, accepted by 62ef894, then passed); 1 h 17 min; layouts of 1.0 to 1.4 rebuilt byte for byte as run 23's
     - +0.421 sign-off
     - 0 sign-off
     - +0.074 (sign-off, fast)
     - 0
     - 0 router; density: TM2.c only
     - as run 25, byte for byte
   * - 27
     - c69141c
     - Release 1.5 record, make signoff of all six layouts from a clean clone beside the lock (four lines, first run): SIGNOFF PASS for 1.0, the 1.1 ECO, the two-lane base, the alarm ECO, the low-power level and the memory self-test level, every own check passed; density (whole deck) open on TM2.c alone for all six; 3 h 18 min (lines 3 h 15, 2 h 27, 2 h 18, 3 h 10 from 10:48), peak 45.4 GiB
     - +0.087 (1.0, 1.1), +0.379 (base), +0.377 (ECO), +0.074 (lp), +0.421 (mbist) sign-off
     - 0 sign-off
     - +0.079 (block), +0.076 (derivative), +0.075 (lp), +0.074 (mbist)
     - 0
     - 0 router; density: TM2.c only
     - 1.0 to 1.4 as run 23, byte for byte; mbist figures as run 26
   * - 28
     - b908794
     - Six layouts with the response reset to NOT_READY, make signoff from a clean clone (stopped after 1 h 36 min to take its fixes): SIGNOFF PASS for 1.0, the 1.1 ECO (its script now finds its gates from registers) and the two-lane base, every own check passed on them; FAIL for the alarm ECO (TopVia1 on a changed net, fanout 9 on RUN), the low-power level (setup -0.260, fanout 11 on a slew buffer) and the self-test level (setup -0.113)
     - +0.184 (1.0), +0.084 (1.1), +0.067 (base); -0.260 (lp), -0.113 (mbist) sign-off
     - -0.260 (lp), -0.124 (mbist) sign-off
     - +0.076 (block), +0.069 (derivative)
     - 0
     - 0 router
     - all six new; a first start at 51854a1 stopped after 19 min
   * - 29
     - 4980dac
     - Release 1.6 record, make signoff of all six layouts from a clean clone beside the lock: SIGNOFF PASS for 1.0, the 1.1 ECO, the two-lane base, the alarm ECO (sources with room, no wire on TopMetal1), the low-power level and the self-test level (both through the new route-repair stage), every own check passed; density (whole deck) open on TM2.c alone for all six; 2 h 47 min, peak 43.6 GiB with CI beside it
     - +0.184 (1.0), +0.084 (1.1), +0.067 (base), +0.060 (ECO), +0.108 (lp), +0.417 (mbist) sign-off
     - 0 sign-off
     - +0.076 (block), +0.069 (derivative), +0.075 (lp), +0.075 (mbist)
     - 0
     - 0 router
     - all six new; digests in the record of run 29
   * - 30
     - c95d245
     - Hand-off views of run 29's six layouts written again on the flow's extraction of the final DEF (equal to sign-off's), make views for each level on a linked copy of run 29's build; every view read back, status 0
     - +0.183 (1.0), +0.083 (1.1), +0.064 (base), +0.058 (ECO), +0.107 (lp), +0.415 (mbist) views check
     - n/a
     - +0.076 (block), +0.069 (derivative), +0.075 (lp), +0.075 (mbist) views check, fast
     - n/a
     - density of release 1.0 tried again: TM2.c only
     - layouts of run 29, unchanged
   * - 31
     - 2834ebd (working tree)
     - Six layouts with the response registers out of ``rst_n``, stages and both ECOs in a copy of the working tree, no sign-off command: release 1.0 and the two-lane base routed at -0.135 and -0.081 ns, +0.012 and +0.172 ns after the route-repair stage (now on every level); the FREEZE ECO script found the new gates and its netlist was proved equal; the crossing test failed at every level on the sources of release 1.6
     - +0.012 (1.0), +0.172 (base), +0.312 (lp), +0.232 (mbist) flow's extraction, repaired
     - 0
     - +0.118 (1.0), +0.251 (base) slow
     - 0
     - 0 router
     - all six new
   * - 32
     - 2834ebd
     - Release 1.7 attempt, make signoff from a clean clone (stopped after 2 h 39 min in the density runs of the ECOs): SIGNOFF PASS for all six layouts; own checks failed on the FREEZE ECO (scan chains of 806 to 808 flops) and the alarm ECO (a CB2 register 0.48 um outside its channel); CI at 81ee3a3 failed the self-test group's planted CB3 fault
     - +0.015 (1.0, 1.1), +0.172 (base), +0.167 (ECO), +0.313 (lp), +0.232 (mbist) sign-off
     - 0 sign-off
     - +0.053 (block), +0.076 (derivative), +0.070 (lp), +0.075 (mbist)
     - 0
     - 0 router
     - all six new
   * - 33
     - df7ab52
     - Release 1.7 record, make signoff of all six layouts from a clean clone beside the lock: SIGNOFF PASS for 1.0, the 1.1 ECO (its flop on a shortest chain), the two-lane base, the alarm ECO, the low-power level and the self-test level, every own check passed; density (whole deck) open on TM2.c alone for all six; 3 h 3 min, peak 44.9 GiB with CI beside it; a first start at 09:26 stopped when the disk filled
     - +0.015 (1.0), +0.015 (1.1), +0.201 (base), +0.200 (ECO), +0.227 (lp), +0.145 (mbist) sign-off
     - 0 sign-off
     - +0.053 (block), +0.074 (derivative), +0.075 (lp), +0.075 (mbist)
     - 0
     - 0 router
     - all six new; digests in the record of run 33

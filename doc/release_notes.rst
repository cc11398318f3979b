==========================================
Triangulum-ICS release notes
==========================================

.. sectnum::

Design
======

Triangulum-ICS is released as two flat levels in IHP SG13G2. The block
``triangulum`` has one MAC lane and carries releases 1.0 and 1.1, the
second as a functional ECO on the routed database of the first. The
derivative ``triangulum_two_lane`` has two lanes, one beside each of its
coefficient stacks, and carries release 1.2. Release 1.3 adds spare cells
to the derivative and a metal-only ECO on it. Release 1.4 is the
low-power derivative ``triangulum_two_lane_lp``, release 1.3's function
with clock gates, in a new layout. Release 1.5 is the level
``triangulum_two_lane_lp_mbist``, release 1.4 with a memory self-test, in
a new layout. Release 1.6 lays out all six levels again with a register
file whose response a core reset sets to NOT_READY, and release 1.7 with
response registers that have no reset. Each release is a layout built by
the code of one commit and judged by one ``make signoff`` from a clean
checkout with an empty build folder.

The releases are listed below.

======= ======================================== ========== ========= ====================================
Release Layout                                   Commit     Run       Verdict
======= ======================================== ========== ========= ====================================
1.0     ``triangulum``                           6d50774    10        SIGNOFF PASS
1.1     ECO of ``CTRL.FREEZE`` on release 1.0    127f410    13        SIGNOFF OPEN on TM2.c alone, SIGNOFF
                                                                      PASS with density apart (run 14)
1.2     ``triangulum_two_lane``, beside 1.0 and  d9bf064    16        SIGNOFF PASS for all three
        1.1
1.3     ``triangulum_two_lane`` with spare       0903e95    19        SIGNOFF PASS for the base and the
        cells, and its ECO of the gain alarm                           alarm ECO, and again for 1.0 and 1.1
1.4     ``triangulum_two_lane_lp``, beside 1.0,  c2b53ef    23        SIGNOFF PASS for all five layouts
        1.1 and 1.3
1.5     ``triangulum_two_lane_lp_mbist``, beside c69141c    27        SIGNOFF PASS for all six layouts
        1.0 to 1.4
1.6     All six levels laid out again with the   4980dac    29        SIGNOFF PASS for all six layouts
        response reset to NOT_READY
1.7     All six levels laid out again with the   df7ab52    33        SIGNOFF PASS for all six layouts
        response registers out of ``rst_n``
======= ======================================== ========== ========= ====================================

The integration notes give the figures of run 33 on the ECO layout of
release 1.1, and in sections of their own on the derivative, the
low-power and the self-test levels. The pin table and the handover
results are those of the ECO layout of release 1.1 in run 33, and the
derivative's pin table that of its base layout in run 33. The
specification and the interface document describe release 1.1, FREEZE
included, and the derivatives in sections or columns of their own.

Release 1.7
===========

Changes
-------

Release 1.7 mends the answer to a ring access that a core reset cuts
within the setup window of the ring edge that takes it, at every level,
and lays out each level again. The sources of each level are those of
release 1.6 with the register file's change. Every netlist changes from
synthesis on, so the six layouts are new, and each ECO runs again on its
new base.

* The response registers load only on an access and have no reset. The
  ring segment's acknowledge synchronizer has no reset and can pass on
  the acknowledge of an access for two ``clk_ring`` edges after ``rst_n``
  falls, and then takes the response without a synchronizer. With a
  reset value, a reset in the last 5 ns before that edge gave the segment
  a mix of the response and the reset value (a read answered OK with
  mixed data, NOT_READY with non-zero data, a write 0x00 or 0x03). An
  access whose acknowledge a ``clk_ring`` edge has sampled before
  ``rst_n`` falls is now answered with its own response (a read OK with
  the register's value, a write OK). Any other access is answered
  NOT_READY with zero data, even one that the core performed. The reset
  undoes a performed write either way (specification, section Ring
  handshake). The low-power level's patch changes only in
  its hunk for these registers, and the self-test level's patch is made
  again over it.
* The written reasons of the crossing (the SDC and the ``[[crossing]]``
  entry of every configuration) say that the response changes only on an
  access and what the segment then takes.
* The top unit bench has a crossing test at every level: the level's top
  with a delay on each wire of the response (status 4.1 to 4.5 ns, data
  0.3 to 4.8 ns, within the 5 ns bound), and ``rst_n`` at 111 points
  from 10 ns before to 1 ns after the ``clk_ring`` edge that takes the
  answer, over a read of ID and a write of MARGIN in modes W and N. It
  failed on the sources of release 1.6 at every level (92 misses on the
  one-lane levels, 80 on the others) and passes on these.
* Every level is repaired after routing on sign-off's extraction (stage
  route-repair), not only the low-power and self-test levels.
* The FREEZE ECO finds the gates that synthesis now builds for
  ``response_data[2]`` and for the pass end of an update block, and puts
  the new flop on one of the shortest scan chains.
* The registers of CB0 and CB2 are placed 5 um inside the inner end of
  their channel, so that the legalizations after placement keep them in
  it (run 32).
* The floorplan check's planted fault on CB3 takes a register that the
  check reaches from the macro's pins, whatever its name.

Record
------

Run 33 records the release: ``make signoff SIGNOFF_ARGS=--record`` of
commit df7ab52 from a clean clone beside the lock with an empty build
folder, in 3 h 3 min on 15 cores with a peak of 44.9 GiB. It gave
SIGNOFF PASS for all six layouts under their own configurations (29
checks on each level, 30 on each ECO with the frozen table and its
goals), every own check passed on each, and the equivalence checker
proved the ECO netlists equal to their patched RTL and the placed and
routed netlists of every level equal to their RTL. The density
configurations are open on TM2.c alone, a 'tool:' row. Its last line
reads "signoff: 0 steps failed over the 6 layouts". Run 32, the same command at commit 2834ebd,
found the FREEZE ECO's scan chain and a channel register of CB2 that the
clock tree's legalization had moved out of its box, which commits 77cb015
and df7ab52 mend; run 31 found the setup misses that the route-repair
stage now mends on every level. Commits after df7ab52 change the
documents, the run records, the pictures and the pin tables, and no
layout.

Figures
-------

The table gives the release's new figures against run 33, but the rows
of the cut accesses, which the top unit bench gave in CI at commit
9038ebe (every level passed it). The README gives the main figures of
all six layouts. Slacks are at the slow corner with 5% OCV unless marked.

======================================= ============================== ==============================
Target                                  Limit                          Result
======================================= ============================== ==============================
Read of ID or write of MARGIN cut by    OK with its own response or    444 of 444 OK at every level
``rst_n`` within 10 ns of the edge      NOT_READY with zero data
that takes the answer, wire delays
Read of ID cut by ``rst_n``, every 4 ns OK with the ID or NOT_READY    41 OK, 10 NOT_READY in each
                                        with zero data                 mode, none other
Setup, worst mode, release 1.0 and 1.1  >= 0                           +0.015 ns
Setup, two-lane base / alarm ECO        >= 0                           +0.201 / +0.200 ns
Setup, low-power / self-test level      >= 0                           +0.227 / +0.145 ns
Hold, every mode, fast                  >= 0                           +0.053 ns or more
Power, mode W, typical, release 1.4     <= 92.0 mW                     81.97 mW
Static drop, worst configuration        <= 1%                          0.192% (self-test, VDD)
Shortest high phase, gated leaf         >= 3.5 ns                      3.520 ns (1.4), 3.518 ns (1.5)
Coefficient registers in their boxes,   every register                 every register, each level
final layouts
Density of TopMetal2                    the kit's rule TM2.c, 25%      0%, pending (tool)
======================================= ============================== ==============================


Release 1.6
===========

Changes
-------

Release 1.6 mends the answer to a ring access that a core reset cuts,
at every level, and lays out each level again. The sources of each level
are those of release 1.5 with the register file's change. Every netlist
changes from synthesis on, so the six layouts are new, and each ECO runs
again on its new base.

* ``rst_n`` sets the response registers to NOT_READY and zero data. The
  ring segment's acknowledge synchronizer has no reset and can pass on
  the acknowledge of a read for two ``clk_ring`` edges after ``rst_n``
  falls; the answer was then OK with zero data and is now NOT_READY
  (specification, section Ring handshake). The low-power level's patch
  applies unchanged, its trailing context shifted by the new reset value.
* The written reasons of the crossing (the SDC and the ``[[crossing]]``
  entry of every configuration) say what the logic does under ``rst_n``.
* The top unit bench sweeps ``rst_n`` over a read of ID in 4 ns steps in
  modes W and N and runs at every level; ``make unit-top`` runs it on the
  release sources and CI runs it in the block's group.
* The FREEZE ECO finds its gates from the registers around them instead
  of by their synthesized names. The alarm ECO takes a source at the
  fanout limit from a buffer of it, and keeps its nets off Metal5 and
  TopMetal1 in global routing, so the base keeps TopVia1 and TopMetal1.
* The low-power and self-test levels get a stage route-repair after
  routing: on sign-off's extraction of the routed database it splits any
  driver over the fanout limit, sizes up or buffers late drivers and
  routes the changed nets again (Run 28: the six layouts with the mended
  response reset).
* The limits give the block 1% of the 3% static drop, as the integration
  notes already did.
* The hand-off views take their SPEF from the flow's extraction of the
  final DEF, the one that sign-off makes, instead of the router's. Run 30
  (commit c95d245) wrote the views of the six layouts of run 29 again;
  the layouts themselves are unchanged.

Record
------

Run 29 records the release: ``make signoff SIGNOFF_ARGS=--record`` of
commit 4980dac from a clean clone beside the lock with an empty build
folder, in 2 h 47 min on 15 cores with a peak of 43.6 GiB. It gave SIGNOFF
PASS for all six layouts under their own configurations (29 checks on
each level, 30 on each ECO with the frozen table and its goals), every
own check passed on each, and the equivalence checker proved the ECO
netlists equal to their patched RTL and the placed and routed netlists of
the low-power and self-test levels equal to their RTL. The density
configurations are open on TM2.c alone, a 'tool:' row. Run 28, the same
command at commit b908794, found the alarm ECO's and the low-power and
self-test layouts' misses that commits e756a28 and 4980dac mend. Commits
after 4980dac change the documents, the run records, the pictures, the
tools' README and the views' extraction (commit c95d245, run 30), and no
layout.

Figures
-------

The table gives the self-test level's targets against run 29, but the
row of the read of ID, which the top unit bench gave in CI at commit
038a55f (every level passed it; the one-lane block, its FREEZE copy and
the alarm copy printed the counts in the table). The README gives the main
figures of all six layouts. Slacks are at the slow corner with 5% OCV
unless marked.

======================================= ============================== ========================
Target                                  Limit                          Result
======================================= ============================== ========================
Self-test of all ten macros             <= 14,000 cycles               12,296 cycles
Power, mode W, typical corner           <= 92.0 mW                     82.52 mW (1.4: 81.26)
Power, mode N, typical corner           measured only                  63.99 mW (1.4: 63.01)
Power during a self-test, mode W        measured only                  52.35 mW
Static drop during a self-test          <= 1%                          0.198%
Setup, worst mode, sign-off             >= 0                           +0.417 ns (1.4: +0.108)
Hold, every mode, fast, sign-off        >= 0                           +0.075 ns (1.4: +0.075)
clk_core insertion, W / N, slow         <= 3.0 ns                      2.763 / 2.762 ns
clk_core skew, slow / fast              <= 0.6 ns                      0.436 / 0.277 ns
Shortest high phase, gated leaf         >= 3.5 ns                      3.513 ns slow, 3.562 fast
Utilization, start / cells and macros   start <= 54%                   53.5% / 58.7%
Outputs against release 1.4, test idle  equal in every cycle           equal, 12 of 12 runs
Read of ID cut by ``rst_n``             OK with the ID or NOT_READY    21 OK, 30 NOT_READY in
                                        with zero data                 each mode, none other
Density of TopMetal2                    the kit's rule TM2.c, 25%      0%, pending (tool)
======================================= ============================== ========================

Release 1.5
===========

Changes
-------

Release 1.5 adds the level ``triangulum_two_lane_lp_mbist``, release 1.4
with a memory self-test of the ten macros. Its sources are those of
release 1.4 with ``derivative/two_lane_lp_mbist.patch``. The sources and
layouts of releases 1.0 to 1.4 are unchanged. Their flow scripts changed
in branches that act only where a level's settings name them, and runs 26
and 27 rebuilt the five layouts byte for byte as run 23 built them.

* A controller beside the register file runs March C- on every port with
  a solid and a checkerboard background and an element that proves the
  bit write mask, on all ten macros at once, in 12,296 cycles (87.8 us in
  mode W). A collar beside each macro drives the BIST pins from its own
  registers and compares the read data after the functional capture
  register. BIST_CTRL, BIST_STATUS and BIST_FAIL (0x09 to 0x0B) start the
  test and give a fail bit per port and the first failure (specification,
  section Memory self-test).
* A start is accepted only while the block sequencer is idle, and RUN or
  MODE writes are refused while a test is busy. BIST_EN changes only with
  MEN and BIST_MEN low at the edges around it, which an assertion in each
  macro wrapper checks, and is held low in scan mode.
* The BIST_EN pins, which have no timing arc, are held to one period from
  their registers, the only exception added. The hold of the BIST data,
  mask and address pins is met once at each register, ahead of its
  fan-out.
* The bench's self-test cases are appended to three runs (``+mbist=``),
  and the fault harness (``make mbist-faults``) plants faults in the
  simulated arrays. The lockstep test runs the level beside release 1.4
  with the self-test cases left out.
* The own checks read the extraction of the routed-timing stage, and the
  handover bench finds the gated leaf with the shortest high phase by
  timing (run 24). The four-state check also holds BIST_EN and BIST_MEN
  of every macro port known after reset.

Record
------

Run 27 records the release: ``make signoff SIGNOFF_ARGS=--record`` of
commit c69141c from a clean clone beside the lock with an empty build
folder, in 3 h 18 min on 15 cores with a peak of 45.4 GiB. It gave
SIGNOFF PASS for all six layouts under their own configurations (29
checks on the new level, the lock among them), every own check passed on
each, and the equivalence checker proved the ECO netlists equal to their
patched RTL and the new level's placed and routed netlists equal to its
RTL. The density configurations are open on TM2.c alone, a 'tool:' row.
The layouts of releases 1.0 to 1.4 are byte for byte those of run 23
(``make layout-digests``), and every figure that the sign-off command
recorded equals run 23's on them and run 26's on the new level. Before
it, run 26 ran the level's own line (``make signoff-mbist``) at commit
f0920bf. The record of run 27 gives each line's time and peak memory:
3 h 15 min for release 1.0 and its ECO, 2 h 27 min for the two-lane base
and its ECO, 2 h 18 min for the low-power level and 3 h 10 min for the
new level, which starts when the low-power layout stands.

Figures
-------

The table gives each target against run 27 (equal to run 26), but the
BIST_EN row, which is the reading of run 25, whose layout run 26 rebuilt
byte for byte. Slacks are at the slow corner with 5% OCV unless marked.

======================================= ============================== ========================
Target                                  Limit                          Result
======================================= ============================== ========================
Self-test of all ten macros             <= 14,000 cycles               12,296 cycles
Power, mode W, typical corner           <= 92.0 mW                     82.60 mW (1.4: 81.78)
Power, mode N, typical corner           measured only                  64.05 mW (1.4: 63.40)
Power during a self-test, mode W        measured only                  53.08 mW (macros 29.30)
Static drop during a self-test          <= 3%                          0.185% VDD, 0.110% VSS
Setup, worst mode, sign-off             >= 0                           +0.421 ns
Hold, every mode, fast, sign-off        >= 0                           +0.074 ns
clk_core insertion, W / N, slow         <= 3.0 ns                      2.804 / 2.818 ns
clk_core skew, slow / fast              <= 0.6 ns                      0.540 / 0.288 ns
Shortest high phase, gated leaf         >= 3.5 ns                      3.525 ns slow, 3.567 fast
BIST_EN within one period               max delay 7.142 / 9.523 ns     +2.213 / +4.582 ns slack
Utilization, start / cells and macros   start <= 54%                   53.5% / 58.7%
Die area                                <= 3,720,000 um2               3,656,279 um2
Outputs against release 1.4, test idle  equal in every cycle           equal, 12 of 12 runs
Density of TopMetal2                    the kit's rule TM2.c, 25%      0%, pending (tool)
======================================= ============================== ========================

Release 1.4
===========

Changes
-------

Release 1.4 adds the level ``triangulum_two_lane_lp``. The sources and
layouts of releases 1.0 to 1.3 are unchanged; their flow scripts changed
in branches that act only where a layout has clock gates or the router
leaves violations, and in the timing read after routing and after each
ECO, and run 23 rebuilt them to the same netlists and databases.

* ``derivative/two_lane_lp.patch``, applied over the gain alarm patch,
  gives 41 clock gates through the ``clock_gate`` wrapper (the kit's
  sg13g2_lgcp_1, with ``scan_en`` as test enable): lanes, the pass
  pipeline in three parts, settings, normalizer, monitor, four
  coefficient partitions, history banks, six engine stages and four
  engine registers, eight bank gates, queues, prefetch, sample path,
  sequencer and register file. They take 7,108 of the 7,631 flops (93%)
  at a mean duty of 0.321 (specification, section Low-power derivative).
* Bank reads of the zero half of the error and correction frames, writes
  of the unused half of the inverse transforms and the history reads of
  xg in passes that do not update are dropped.
* Each gate is moved to the centre of its registers before the tree and
  drives a small buffer beside it, which keeps its high phase above 3.5 ns.
* The spare plan holds a larger control island for the register file and
  alarm, a spare clock gate in each control island, and every spare
  output on a net of its own; no read-back accepts STA-0106 any more.
* The lockstep test runs the level beside release 1.3 on every bench run
  and compares every output in every cycle; CI runs it with the level's
  unit tests, synthesis, placement and checks as a third group.
* The flow reads its routed and ECO layouts with sign-off's extraction
  and the corners' capacitance, and predicts sign-off's setup at the slow
  corner within 2 ps (Run 22: the flow's routed timing and sign-off).
* The gating-plan test holds every gate closed in the idle cycles of the
  plan and each group's duty within 0.002 of the specification's table;
  the enable mutants that survived the mutant check fail it.
* ``make lp-pulse-budget`` gives the width of the high phase pin by pin
  to the gated leaf with the shortest phase (specification, section
  Clock budgets).

Record
------

The layouts of release 1.4 are those that the code of commit c2b53ef
builds, judged by run 23 (Run 23: release 1.4, make signoff of five
layouts), one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone
with an empty build folder, the first run of its three-line schedule. It
gave SIGNOFF PASS for the low-power level (29 checks), for release 1.0
and the two-lane base (29 each) and for the ECOs of releases 1.1 and 1.3
(30 each); every own check passed on all five layouts, the lockstep test
among them, and the equivalence checker proved the ECO netlists equal to
their patched RTL. Each density configuration found nothing in the kit's
whole deck but TM2.c (pending, tool). The netlists, databases and DEF
files are byte for byte those of runs 19 and 21, and each GDS equals its
earlier one but for its dates. The same layout of the low-power level had
been judged by hand in run 21.

Commits after c2b53ef add the gating-plan test, the pulse budget, the
layout picture and the layout digests, and name the gated leaf with the
shortest high phase for the level's handover bench; none changes a
layout.

Figures
-------

The table gives each target against run 23, whose figures equal those of
run 21 on the same layout. Slacks are at the slow corner with 5% OCV
unless marked.

======================================= ============================== ======================
Target                                  Limit                          Result
======================================= ============================== ======================
Power, mode W, typical corner           <= 92.0 mW                     81.78 mW (base 114.95)
Power, mode N, typical corner           measured only                  63.40 mW (base 87.94)
Power while every chain shifts          measured only                  37.76 mW (base 34.40)
Setup, worst mode, sign-off             >= 0                           +0.074 ns
Hold, every mode, fast, sign-off        >= 0                           +0.075 ns
clk_core insertion, W / N, slow         <= 3.0 ns                      2.543 / 2.566 ns
clk_core skew, slow / fast              <= 0.6 ns                      0.421 / 0.177 ns
Shortest high phase, gated leaf         >= 3.5 ns                      3.528 ns slow (bench),
                                                                       3.517 ns at the shortest
                                                                       leaf (bench, by hand)
Flow's routed setup against sign-off    within about 0.05 ns           +0.073 against +0.074 ns
Utilization, start / cells and macros   measured only                  52.7% / 57.5%
Outputs against release 1.3             equal in every cycle           equal, 12 of 12 runs
Density of TopMetal2                    the kit's rule TM2.c, 25%      0%, pending (tool)
======================================= ============================== ======================

Power by part in mode W went from 23.33 to 16.30 mW for the clock, 49.50
to 25.35 mW for the registers, 19.47 to 18.76 mW for the logic and 22.64
to 21.38 mW for the macros.

Release 1.3
===========

Changes
-------

Against release 1.2, release 1.3 changes the derivative alone. The block
and the ECO layout of release 1.1 are unchanged.

* The derivative's base layout carries 111 islands of spare cells placed
  by query after the first placement and fixed there: 87 on a lattice of
  200 um by 190 um, 19 along the registers over the inner tiers, and 5
  larger ones at the control units (specification, section Spare cells).
  They hold 1,301 cells (19,338 um2, 1.8% of the cells at the start of
  placement) with 126 spare scan flops on the core clock, the core reset
  and the chains. The floorplan check holds them.
* A metal-only ECO on the base (``flow/eco_alarm.tcl``, with the RTL,
  model and bench change in ``eco/gain_alarm.patch``) holds
  ``gain_alarm`` high while FREEZE has been set since the last init and
  fewer than 16 passes in a row have updated since FREEZE was last set
  (specification, section Gain alarm while frozen). It rewires 32 spare
  cells in 12 islands, six of them flops, and routes 67 nets again.
* The density configurations run the kit's whole deck, extra rules
  included.
* The derivative has a power configuration of mode shift, and
  ``make power-shift`` measures the shift of every chain.
* The unit test script of the MAC pass returns the status of each
  simulation and keeps its output in ``sim.log``. The derivative's patch
  no longer changes the script.

Record
------

The layouts of release 1.3 are those that the code of commit d0ed4ca
builds, judged by run 19 (Run 19: release 1.3), one
``make signoff SIGNOFF_ARGS=--record`` of commit 0903e95 from a clean
clone with an empty build folder. It gave SIGNOFF PASS for the base with
spares (29 checks) and for the alarm ECO (30 checks, with the frozen table
and the ECO's goals), and again for release 1.0 (29) and the ECO layout of
release 1.1 (30); every own check passed on all four layouts
("signoff-release", "signoff-two-lane" and "signoff-alarm: 0 steps
failed"; the ECO's own checks of 1.1 as listed in the run record). The
equivalence checker proved the ECO netlist equal to the patched RTL. The
netlists and databases are byte for byte those of run 18, and those of
release 1.0 those of run 16.

The density configurations of 1.0, the base and the alarm ECO found
nothing in the kit's whole deck but TM2.c (pending, tool). The density
run of 1.1 in run 19 ran on one core for its extra rules and had not
ended when these notes were written; the same configuration run by hand
at four threads on an earlier build of the same 1.1 layout stands in for
it (see the run record).

Commits after 0903e95 change documents and the schedule of
``make signoff`` (density runs at three threads; release 1.0's density
run waited for after the ECO of 1.1), which no layout reads.

Figures
-------

The table gives each target against the result of run 19 on the ECO
layout of the derivative, or on its base where marked. Slacks are at the
slow corner (1.08 V, 125 C) with 5% OCV unless marked, and the fast
corner is 1.32 V, -40 C.

======================================================= ============================== ======================
Target                                                  Limit                          Result
======================================================= ============================== ======================
Setup, worst mode, sign-off                             >= 0                           +0.377 ns
Hold, every mode, fast, sign-off                        >= 0                           +0.076 ns
clk_core insertion, pin through the mux, W / N, slow    <= 3.0 ns                      2.102 / 2.100 ns (base)
clk_core insertion, W / N, fast                         <= 3.0 ns                      0.904 / 0.903 ns (base)
clk_core skew, every sink with the macros, slow / fast  <= 0.6 ns                      0.323 / 0.147 ns (base)
Last reference sample to its first estimate             <= 448 cycles                  368 cycles
Starting utilization                                    52%                            52.6%
Placed cells and macros over the core                   measured only                  54.5% (54.0% without
                                                                                       the spares)
Spare islands, lattice and stack / control              measured only                  106 / 5
Register to its nearest island                          about 150 um                   148.4 um
ECO: cells added, removed, resized, moved               0                              0, 0, 0, 0
ECO: nets rerouted                                      at most 134                    68
ECO: farthest new connection                            measured only                  502.6 um
ECO: equivalence with the patched RTL                   proved                         proved
Density of TopMetal2                                    the kit's rule TM2.c, 25%      0%, pending (tool)
Power, mode W, typical corner                           measured only                  114.9 mW
Power, mode N, typical corner (base)                    measured only                  87.9 mW
Power while every chain shifts (base, own check)        measured only                  34.4 mW, drop 0.097%
======================================================= ============================== ======================

Release 1.2
===========

Changes
-------

Against release 1.1, release 1.2 adds the items below. The block's
sources, scripts and layout are unchanged.

* The derivative's RTL, model and bench change is
  ``derivative/two_lane.patch``, applied over the ECO's patch to a copy
  below ``build/two_lane``. It sets ``LANES = 2``, gives each lane its own
  copy of the error, step and pass-setting registers, registers each
  lane's filter term and updated word once more on the central side (the
  pass takes 139 cycles), limits each lane's coefficient select to its own
  partitions, and makes ``ID`` carry the lane count (0x54524902). The
  bench runs on two-lane cases in ``tests/cases/two_lane``.
* The derivative's outline (3823.20 x 956.34 um) is derived from its first
  synthesis, and its floorplan holds each lane over the coefficient stack
  that it owns (``flow/two_lane.mk``, ``flow/regions.tcl``). The
  specification gives the derivation and the comparison with both lanes
  at the centre (section Two-lane floorplan).
* ``signoff/triangulum_two_lane.toml`` signs it off with the locked
  limits of the derivative, and its density and mode-N power have
  configurations of their own.
* The interface gives ``ID``, the step size and the FREEZE delays for
  each lane count, and the integration notes and the derivative's pin
  table cover the derivative.
* Each sign-off configuration of the block judges what the block owns,
  and the kit's density rules are judged on each filled GDS by a
  configuration of their own (Run 14: density under its own
  configuration).

Record
------

The layouts of release 1.2 are those that the code of commit d9bf064
builds, judged by run 16 (Run 16: release 1.2). The commits after d9bf064
change documents, run records and the pin-table target, which writes the
derivative's pin table to a file of its own.

One ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout with an
empty build folder gave SIGNOFF PASS for release 1.0 (29 checks), for the
ECO layout of release 1.1 (30 checks, with the frozen table and the ECO's
goals) and for the derivative (29 checks), with the density
configurations open on TM2.c alone. Every own check passed on the three
layouts ("signoff: 0 of 3 levels failed"). The final netlists and
databases are listed below.

=================== ================== ================== ================
Layout              Final netlist      Final database     Earlier run
=================== ================== ================== ================
Release 1.0         3675f74d1ba0       6c5055aec589       13
ECO, release 1.1    4539070dd369                          13
Two-lane derivative 1f04eaa71e26       37139276d251       15
=================== ================== ================== ================

The derivative gave SIGNOFF PASS under ``signoff/triangulum_two_lane.toml``
(lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power,
ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and goals, and the record was written). Every own
check passed on its layout. These are the floorplan check with the
derivative's region checks, equivalence of the placed and routed netlists
with the patched RTL, scan shift through all eight chains, the four-state
run after reset, clock insertion and skew at both corners in every mode,
the handover bench over 101 offsets at both corners, the worst paths, and
the hand-off views with their read-back, which finds no shape on
TopMetal2. In the same run release 1.0 was rebuilt bit for bit and the
ECO of release 1.1 made on it again, and both gave SIGNOFF PASS with
every own check. ``signoff/pending`` holds TM2.c under the three density
configurations.

Figures
-------

The table gives each target against the result of run 16 (commit
d9bf064) on the layout of ``triangulum_two_lane``. The derivative's
limits are the block's but for its own die-area goal. Slacks are at the
slow corner (1.08 V, 125 C) with 5% OCV unless marked, and the fast
corner is 1.32 V, -40 C. Run 15 (Run 15: two-lane derivative) gives the
layouts that led to it.

.. list-table::
   :header-rows: 1
   :widths: 36 20 28 16

   * - Target
     - Limit
     - Result
     - Check
   * - Setup, func_w / func_n / shift
     - >= 0
     - +0.420 / +2.279 / +2.279 ns
     - sign-off slack
   * - Hold, every mode, slow / fast
     - >= 0
     - +0.248 / +0.075 ns
     - sign-off slack
   * - clk_core insertion, pin through the mux, W / N, slow
     - <= 3.0 ns
     - 2.060 / 2.084 ns
     - clock-check
   * - clk_core insertion, W / N, fast
     - <= 3.0 ns
     - 0.868 / 0.877 ns
     - clock-check
   * - clk_core skew, every sink with the macros, slow / fast
     - <= 0.6 ns
     - 0.359 / 0.135 ns
     - clock-check
   * - clk_ring skew, slow / fast
     - <= 0.8 ns
     - 0.012 / 0.008 ns
     - clock-check
   * - Received port to output port
     - <= 4 cycles
     - 3 cycles
     - sign-off bench
   * - Sustained rate
     - 14 cycles a sample
     - 14 cycles
     - sign-off bench
   * - Last reference sample to its first estimate
     - <= 448 cycles
     - 368 cycles
     - sign-off bench
   * - Handover, shortest clk_core phase at the mux and at a leaf
     - >= 3.5 ns
     - 3.545 ns (slow, leaf)
     - handover, 101 offsets
   * - Handover time
     - <= 6 cycles of clk_n (57.138 ns)
     - 42.349 ns, 4.45 cycles (fast, W to N)
     - handover, 101 offsets
   * - Starting utilization
     - 52% at the first synthesis
     - 52.6% with the lane-local registers, on the outline derived at 52.0% (die 3823.20 x 956.34 um, 3,656,279 um2 against the goal of 3,720,000 um2)
     - check-floorplan, sign-off goals
   * - Static IR drop, VDD / VSS
     - <= 3% per rail
     - 0.103% (1.24 mV) / 0.086% (1.03 mV)
     - sign-off ir
   * - Cells
     - 66,000 planned in the limits, at most 99,000 logic cells
     - 72,274 synthesized; 68,210 logic cells (buffers and ties aside)
     - sign-off size
   * - Registers of each coefficient macro in its region, lanes beside their stacks
     - 104 of 104; 95% of each lane's and the engine's registers in their boxes
     - 104 of 104 for each macro; lane 0 97.3%, lane 1 98.2%, engine 96.3%
     - check-floorplan
   * - Density of Activ and Metal1 to TopMetal1
     - the kit's density rules
     - met, with fill in the GDS at the kit's least metal fill space
     - sign-off drc, density configuration
   * - Density of TopMetal2
     - the kit's rule TM2.c, 25% over the die
     - 0%: TopMetal2 is left to the chip grid; pending, reason starting with 'tool:'
     - sign-off drc, density configuration

At the same workload as release 1.1 the derivative takes 113.7 mW in
mode W and 87.0 mW in mode N (``signoff/triangulum_two_lane_power_n.toml``),
at the typical corner.

The specification corrects the planned size (section Cell count). One
lane synthesizes to about 60,000 cells and two to about 72,000, because
the kit has no full-adder cell and the multipliers take 44.6% of the
block. The limits plan 66,000 cells and allow 1.5 times that, 99,000, of
logic cells. The block is built with one lane, the nearer to the planned
size, which runs the updates every second block. The derivative is built
with the two lanes that the statement of work plans, and its logic cells
(68,210) pass the planned 66,000 while staying under the ceiling.

Release 1.1
===========

Changes
-------

Against release 1.0, release 1.1 changes the items below.

* ``CTRL`` bit 2 is ``FREEZE`` (reset 0). A pass that starts with it set
  writes no coefficient word, neither the update nor the correction of
  the gradient constraint, and the estimate, the cancelled samples,
  ``PEAK``, the gain alarm, the step normalizer's power and the history go
  on. The specification (section Freeze) and the interface document give
  the rules, the meeting cases included.
* The RTL, model and bench change is ``eco/freeze.patch``, which the
  make file applies to a copy below ``build/eco``. The released sources
  and scripts are unchanged, so the release 1.0 database is rebuilt bit
  for bit (final netlist SHA-256 3675f74d1ba0).
* ``flow/eco_freeze.tcl`` adds eight cells to the release's final
  database in free sites, moves no release cell, routes 21 nets again
  and fills again. The gate change was written by hand from the netlist
  and is proved equal to the patched RTL (Run 11: ECO of CTRL.FREEZE).
* The GDS carries density fill on Activ and Metal1 to TopMetal1, and the
  kit's density rules run in sign-off for both layouts. TopMetal2 stays
  empty for the chip grid.
* Power is also measured in mode N.

Record
------

Release 1.1 is the ECO layout made by the code of commit 127f410 on the
database of release 1.0, judged by run 13 (Run 13: release 1.1). The
commits after 127f410 change documents and run records only.

One ``make signoff`` from a clean checkout with an empty build folder
gave SIGNOFF OPEN under the ECO's configuration and under release 1.0's
configuration, in 74 min on four threads. Under the ECO's configuration
29 checks passed, with the lock, the frozen table against release 1.0's
DEF and the goals of the ECO in force, and drc's rule TM2.c failed and is
pending. Release 1.0's configuration failed on the same rule. Every own
check passed on both layouts. The run recorded its figures in
``runs/signoff.csv``, against which later runs are compared.

The frozen figures are 8 cells added, none moved, removed or resized, and
31 nets rerouted. Ports, pins, pin order, outline and placement are
unchanged, and the clock tree's cells and places are unchanged with the
FREEZE flop as a new sink (Run 11: ECO of CTRL.FREEZE).

Run 14, on the layouts of run 13 rebuilt bit for bit, moved the kit's
density rules to configurations of their own. The ECO layout then gave
SIGNOFF PASS under ``signoff/triangulum_eco_freeze.toml`` (lock, design,
size, bench, coverage, mutants, gatesim, equiv, rtl, structure,
crossings, frozen, placement, macros, grid, routing, antenna, power, ir,
drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, goals and record), with the frozen table and the
ECO's goals in force, and release 1.0 gave SIGNOFF PASS under
``signoff/triangulum.toml``. Run 13 closed the project's own checks on
the same layouts, and run 14 repeated the read-back on release 1.0's
views. ``signoff/pending`` has held TM2.c under the density configurations
alone since run 14. Run 12 had given SIGNOFF PASS with density in the
block's configuration only because its GDS then carried fill on
TopMetal2, which would have blocked the chip grid.

Figures
-------

The table gives each target of the specification against the result of
run 13 (commit 127f410) on the ECO layout of release 1.1, and the check
that measured it. Slacks are at the slow corner (1.08 V, 125 C) with 5%
OCV unless marked, and the fast corner is 1.32 V, -40 C.

.. list-table::
   :header-rows: 1
   :widths: 36 20 28 16

   * - Target
     - Limit
     - Result
     - Check
   * - Setup, func_w / func_n / shift
     - >= 0
     - +0.087 / +2.006 / +1.599 ns
     - sign-off slack
   * - Hold, every mode, slow / fast
     - >= 0
     - +0.257 / +0.079 ns
     - sign-off slack
   * - clk_core insertion, pin through the mux, W / N, slow
     - <= 3.0 ns
     - 2.377 / 2.363 ns
     - clock-check
   * - clk_core insertion, W / N, fast
     - <= 3.0 ns
     - 1.040 / 1.034 ns
     - clock-check
   * - clk_core skew, every sink with the macros, slow / fast
     - <= 0.6 ns
     - 0.312 / 0.135 ns
     - clock-check
   * - clk_ring skew, slow / fast
     - <= 0.8 ns
     - 0.011 / 0.006 ns
     - clock-check
   * - Received port to output port
     - <= 4 cycles
     - 3 cycles
     - sign-off bench
   * - Sustained rate
     - 14 cycles a sample
     - 14 cycles
     - sign-off bench
   * - Last reference sample to its first estimate
     - <= 448 cycles
     - 421 cycles
     - sign-off bench
   * - Handover, shortest clk_core phase at the mux and at a leaf
     - >= 3.5 ns
     - 3.528 ns (slow, leaf)
     - handover, 101 offsets
   * - Handover time
     - <= 6 cycles of clk_n (57.138 ns)
     - 42.345 ns, 4.45 cycles (fast, W to N)
     - handover, 101 offsets
   * - Starting utilization
     - 52%
     - 51.8% (die 3656.64 x 914.76 um, 3,344,948 um2 against the goal of 3,345,000)
     - check-floorplan, sign-off goals
   * - Static IR drop, VDD / VSS
     - <= 3% per rail
     - 0.099% (1.19 mV) / 0.095% (1.14 mV)
     - sign-off ir
   * - Cells
     - about 33,000 in the statement of work; 66,000 planned in the limits, at most 99,000 logic cells
     - 59,795 synthesized from the patched RTL; the ECO netlist has 56,912 logic cells (buffers and ties aside) and 6,467 registers
     - sign-off size
   * - ECO: cells added, moved, nets rerouted
     - at most 12, 0, 42 (the ECO's own goals)
     - 8, 0, 31 (no cell removed or resized)
     - sign-off frozen and goals
   * - ECO: frozen ports, pins, pin order, outline, placement, clock tree
     - unchanged against release 1.0
     - unchanged; the FREEZE flop is a new sink of an existing leaf
     - sign-off frozen
   * - Density of Activ and Metal1 to TopMetal1
     - the kit's density rules
     - met, with fill in the GDS (global Metal2 36.5%, Activ 36.0% against 35%, an own count on the release GDS of run 11)
     - sign-off drc, density configuration (run 14)
   * - Density of TopMetal2
     - the kit's rule TM2.c, 25% over the die
     - 0%: TopMetal2 is left to the chip grid; pending, reason starting with 'tool:'
     - sign-off drc, density configuration (run 14)

The power at the bench's sustained workload (typical corner, activity
from the RTL bench without cell delays) is 90.8 mW in mode W (``clk_w`` at
7.142 ns), of which 19.2 mW is in the clock tree and 15.0 mW in the
macros, and 69.4 mW in mode N (``clk_n`` at 9.523 ns), of which 14.5 mW is
in the clock tree and 11.6 mW in the macros. Mode W is measured by the
sign-off configuration of the ECO, mode N by a second configuration
(``signoff/triangulum_eco_freeze_power_n.toml``) that runs the sign-off
command's power and drop checks on the same layout, on the workload run
in mode N from the end of the alarm hold after the mode change. Mode
shift was not measured.

Release 1.0
===========

Changes
-------

Release 1.0 is the block of commit 6d50774, signed off by run 10 (Run 10:
release 1.0). Since the first full pass (run 6) the MAC pass has no equal
registers and its valid pipeline is a packed vector, so the rtl check
compares it register by register. The handover bench starts each source
clock with a whole phase, the bench has a scan-capture run of the ring,
and the clock check runs at both corners in every mode. The hand-off
views, the integration notes and the handover results are new.

Record
------

One ``make signoff`` from a clean checkout gave SIGNOFF PASS (30 checks,
with the lock, the die-area goal and the record of run 8 compared), and
every own check and the read-back of the hand-off views passed. On the
same layout (run 9) the sign-off command with its release bars
(``--release``) also gave SIGNOFF PASS. ``signoff/pending`` was empty, so
nothing stood open with a figure. The limits that still stand are listed
in the top-level document (Triangulum-ICS, section Status).

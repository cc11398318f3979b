=============================
Triangulum-ICS design review
=============================

.. sectnum::

Result
======

The plan was reviewed against the requirements alone in three
independent reads: ordinary operation, limits with errors and mode
changes, and the budgets. A second read of the plan added cases R-1 to
R-5. The two-lane derivative (DR-12 to DR-16) and the plan of its spare
cells and gain alarm change (DR-17 to DR-21) were each read in the same
way against the requirements alone, as was the plan of the low-power
derivative (DR-22 to DR-26). The plan of the memory self-test (MB-1 to
MB-6) was read against the requirements, the plan, the released RTL and
the kit's macro views. Each row below gives the failing case, its
severity, the fix or the reason for none, and the test or run that
covers it. The run names are those of the top-level bench
(``+test=NAME``) and of the reference model.

Findings
========

The findings are listed below in the order in which they were raised.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - The gradient constraint applied to one partition's gradient every
       fourth block leaves three raw gradients in four, so time taps 32
       to 63 are never zeroed and the filter drifts to the circular
       solution.
     - High
     - Every partition receives its raw gradient in every block. The
       coefficients of one partition a block are taken through IFFT, the
       wrap-around half is kept, taken back through FFT and subtracted
       in the next pass (specification, Algorithm, Gradient constraint).
     - Model convergence run with the wrap-around energy of each W(p);
       bench ``workload`` against the model.
   * - DR-2
     - Two received samples inside one 17-cycle engine window with a
       single prefetched estimate leave the second output 5 to 6 cycles
       after its input, against 4.
     - High
     - Consecutive samples of each stream lie in different banks, the
       estimate prefetch holds two samples, and reference and error
       writes wait in four-entry queues served in every free bank port
       (specification, Memories, Working banks).
     - Bench ``latency`` (lead of 13 cycles, worst rx-to-can latency);
       queue overflow assertion; schedule model over every phase.
   * - DR-3
     - With one lane and updates every second block, ``c = k mod 4``
       constrains only partitions 0 and 2.
     - Medium
     - With one lane the constrained partition rotates on a count of
       update blocks, and the correction is subtracted in the next update
       block. From release 1.1 the rotation follows the block number,
       ``(k/2) mod 4`` with one lane, which equals the count of update
       blocks while FREEZE is never set.
     - Model with LANES = 1; an RTL run built with LANES = 1.
   * - DR-4
     - ``ring_rst_n`` alone returns MODE to W and switches the clock under
       a running core in mode N.
     - High
     - Every setting lives in the core domain and is reset by ``rst_n``
       alone; MODE is accepted only with RUN = 0; a mode change is
       RUN = 0, MODE, wait for the handover, RUN = 1.
     - Bench ``resets`` (ring_rst_n alone in mode N with traffic),
       ``ring`` (MODE write while running), ``mode_n`` (full sequence).
   * - DR-5
     - Init leaves working-bank areas random, so the first FFT reads an
       uncleared frame and the first received blocks subtract whatever
       the estimate area holds.
     - High
     - The init clears all ten macros; the first block subtracts no
       correction; the estimate is zero until the first computed one.
     - Gate-level runs from random and all-ones starts; bench checks of
       the first blocks after each reset.
   * - DR-6
     - After ``rst_n`` the coefficients are zero, the response is below
       any margin and ``gain_alarm`` is low while nothing is cancelled.
     - High
     - ``gain_alarm`` is set by ``rst_n`` and held through the init and
       ALARM_HOLD blocks with valid estimates.
     - Bench ``resets`` and ``alarm``.
   * - DR-7
     - After MARGIN is written, ``rst_n`` alone returns the core copy to
       its default while a ring copy keeps the written value.
     - Medium
     - One owner per setting, in the core domain, with handshake access
       and a defined NOT_READY response while the core is in reset or
       switching clocks.
     - Bench ``resets`` (read-back after each reset alone), ``ring``
       (access during core reset).
   * - DR-8
     - With the _2 OR and mux cells the low pulse of ``clk_w`` at the mux
       output is 3.484 ns at the slow corner, under the 3.5 ns limit.
     - Medium
     - Inverting combiner stages, at most 20 ps of distortion in the mux
       and 40 ps in the tree, a 3.5 ns minimum pulse width on
       ``clk_core`` in the func_w constraints.
     - Gate-level handover simulation with layout delays (slow and
       fast); sign-off pulse-width slack.
   * - DR-9
     - Macro-input hold is 0.85 to 0.98 ns at the slow corner, so a
       register beside a macro has -0.72 ns of hold slack there.
     - Medium
     - About 0.75 ns of slow-corner delay on each switching macro input,
       counted in the size estimate; macro clocks up to 0.3 ns early.
     - Sign-off hold slack at slow and fast in all three modes, with the
       count of hold cells in the run records.
   * - DR-10
     - Without a full-adder cell two lanes may synthesize above 40,000
       cells, so the sizing rule would select one lane.
     - Medium
     - The rule stands, and it picked one lane: 59,619 cells against
       70,326 with two. The engine's twiddle products use three
       multipliers; the lane products use four Booth multipliers, so
       that no pre-adder sits at the end of the long buses from the
       macros. Schedule and floorplan are kept for both values.
     - First-synthesis record (runs, run 1) with the cell counts for
       LANES = 1 and 2.
   * - DR-11
     - The cell ceiling of the limits (66,000, so 99,000 synthesized
       cells) is twice the planned size.
     - None
     - Not changed: the ceiling allows for the spread that synthesis
       settings alone give; the size against 33,000 is held by the
       sizing rule.
     - First-synthesis record.
   * - R-1
     - A mode change (RUN = 0, MODE, handover, RUN = 1) stops the
       estimates with ``gain_alarm`` low, because the alarm was set only
       by ``rst_n`` or the monitor, and it cannot change while
       ``clk_core`` is stopped.
     - High
     - ``gain_alarm`` is set in the cycle in which RUN is cleared and
       held through the handover, the next init and ALARM_HOLD valid
       blocks (specification, Clocks, modes and resets, Gain alarm).
     - Bench ``alarm`` (RUN cleared) and ``mode_n``.
   * - R-2
     - The monitor forms the response at the 64 bins only. Two echoes 64
       samples apart with opposite signs cancel in every bin, so the
       monitor reads zero for a strong path.
     - High
     - The monitor compares the sum of the four partitions' magnitudes
       in each bin, which bounds the response between bins too
       (specification, Arithmetic, Stability monitor).
     - Model case ``two_echo``; bench ``alarm``.
   * - R-3
     - ``ring_rst_n`` during a write clears the held address and data
       while the core captures them, so a wrong value can be written to a
       wrong register.
     - High
     - The holding registers are not reset by ``ring_rst_n``; after the
       reset the segment starts no access until the core has dropped its
       acknowledge; the minimum reset length covers the handshake.
     - Bench ``reset_min`` (ring_rst_n in each cycle of a transfer).
   * - R-4
     - The pairing of received and reference samples depends on when the
       init ends, which moves the covered delays by one sample.
     - Medium
     - After the init the first received sample is sample 0 and the
       first reference sample at or after it is sample 0; the received
       stream leads by less than one slot (specification, Sample path).
     - Bench ``pairing``.
   * - R-5
     - Reference and error writes meet in the engine's free cycle: no
       fixed offset of the error frame keeps every pair of writes in
       different banks.
     - High
     - Writes are arbitrated per bank in every free port cycle and wait
       in four-entry queues; the pass leaves every bank free in one cycle
       of two.
     - Schedule model over every stream phase; queue overflow
       assertion; bench ``latency``.

Release 1.1: FREEZE
===================

The FREEZE plan of release 1.1, in the specification and the interface
document, was reviewed against the requirements alone. Its findings are
below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F-1
     - An init that ends with FREEZE set keeps the coefficients at zero,
       so ``can`` equals ``rx``, yet ``gain_alarm`` falls after
       ALARM_HOLD blocks because PEAK is 0. The same happens when FREEZE
       is set a few blocks after an init.
     - High
     - No RTL change. The monitor judges the estimated response exactly
       as in release 1.0, where the alarm likewise falls on barely
       adapted coefficients after ALARM_HOLD blocks. FREEZE is set by
       the software that controls the gain stage, and a change of the
       hold rule would change release 1.0 behaviour beyond the ECO. The
       specification states the case, and software must hold the gain
       while FREEZE is set and across an init with FREEZE set
       (specification, Freeze, Gain alarm while frozen).
     - Specification text; no test.
   * - F-2
     - The point at which ``BLOCKS`` steps is not defined, so the rule
       that bounds the frozen blocks by two reads of ``BLOCKS`` is
       ambiguous.
     - Medium
     - ``BLOCKS`` steps at the end of each block, after its pass and
       engine jobs. With reads ``m`` and ``n`` around the write, blocks
       before ``m`` follow the old value, blocks after ``n`` the new one,
       and blocks ``m`` to ``n`` either (specification, Core
       structure, Block sequencer, and Freeze, Sampling).
     - Specification only.
   * - F-3
     - Whether ``BLOCKS`` wraps or saturates is not defined, so two
       reads across the end of its range cannot be compared.
     - Medium
     - ``BLOCKS`` wraps modulo 2^16. Software compares the reads modulo
       2^16, which holds while they are fewer than 65,536 blocks apart.
     - Specification only.
   * - F-4
     - The delay of 485 cycles bounds only the wait for the next pass.
       With one lane that pass can be filter-only, so the bound says
       nothing about when the coefficients stop or resume changing.
     - Low
     - The bounds on the coefficient writes are added. With one lane a
       set is followed by at most 266 cycles of writes and a clear by at
       most 896 cycles to the first pass that updates. With two lanes
       the figures are 138 and 448.
     - Specification only.
   * - F-5
     - PEAK is said to keep its value while FREEZE is set, but an init
       clears the coefficients, and the first pass after it loads a new
       PEAK.
     - Low
     - PEAK keeps its value until an init. The init does not clear
       PEAK, and the first pass after it loads PEAK again, with 0 while
       the coefficients are zero.
     - Specification text; no test.
   * - F-6
     - While FREEZE is set the monitor cannot see a change of the real
       feedback path.
     - Low
     - Stated with F-1. Software holds the gain stage at a safe level
       while FREEZE is set.
     - Specification text; no test.
   * - F-7
     - The one-lane schedule says the correction is subtracted in the
       next update block, which a frozen update block does not do.
     - Low
     - The text reads "in the next pass that updates".
     - Specification text; no test.

Two-lane derivative
===================

The plan of the two-lane derivative ``triangulum_two_lane`` was reviewed
against the requirements, the plan and the specification of the one-lane
block, working concrete cases through the derivative. Its findings are
below, numbered on from those of the block.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-12
     - The top defaults to one lane and the bench sets no parameter, so
       sign-off would build one lane against a two-lane netlist. Built
       with two lanes, the RTL fails the one-lane cases (the first
       non-zero gradient reaches the estimate of received block 6, not
       7), and the FREEZE cases change FREEZE at odd blocks only.
     - Medium
     - The derivative's patch sets ``LANES = 2`` at the top of its copy,
       which the bench, synthesis and equivalence all read. Its cases are
       generated for two lanes in ``tests/cases/two_lane``, and the FREEZE
       cases change FREEZE at even and odd blocks.
     - The derivative's bench (twelve runs, ``freeze`` bit-exact against
       the two-lane model) and its equiv and rtl checks in sign-off;
       ``make two-lane-signoff-checks`` in CI.
   * - DR-13
     - With two lanes the spare is 15 cycles, not 31, and a single stage
       added inside the coefficient read-to-write loop moves the
       write-back to an even stage, where it meets a read of the same
       single-port macro.
     - Medium
     - The derivative adds one stage, on the central side of each lane,
       outside the coefficient loop: the write-back keeps its latency of
       9 cycles and the pass takes 139 cycles, 14 spare.
     - Schedule model with ``--lanes 2 --pass-pipeline 11`` (estimate
       ready 359 to 360 cycles after the last reference sample); bench
       figure of 368 cycles against 448; the assertion on coefficient
       bank port conflicts; the pass unit test at 139 cycles.
   * - DR-14
     - The channel under an inner coefficient macro has five rows, about
       9,010 um2 at the placement density, while the capture and write
       registers of one macro with their hold cells need about 8,400 um2,
       so it cannot hold those of both macros.
     - Medium
     - The channel holds the registers of CB0 and CB2 through placement,
       and those of CB1 and CB3 stand in a region 30 um deep directly
       north of the inner tier, held through the whole flow.
     - The derivative's floorplan check (``coef_registers``: 104 of 104
       registers of each macro in its region, keep-outs clear) and the
       global route with no overflow.
   * - DR-15
     - With each lane beside its coefficient stack, the lanes stand about
       3 mm apart, while single error and step registers drive both
       lanes' products and both lanes' filter terms meet in one
       accumulator in every cycle.
     - Medium
     - Each lane has its own copy of the error, correction, step and
       pass-setting registers, loaded in the same cycle, and each lane's
       filter term and updated word is registered once more on the
       central side. The history read data is registered beside its
       macro and again at the lane. The floorplan with the lanes at the
       centre was judged against this one (specification, Two-lane
       derivative).
     - Placed and sign-off timing of the derivative with its worst paths;
       equivalence of the netlists with the patched RTL; the bench
       against the model.
   * - DR-16
     - ``ID`` reads the same value in both builds, while the MU that
       converges and the FREEZE delays differ with the lane count.
     - Low
     - The low byte of ``ID`` is the lane count. The interface gives MU
       and the FREEZE delays for each lane count.
     - The bench's ``ID`` read-back in runs ``ring`` and ``scan`` of each
       build (0x54524901 and 0x54524902); the top unit test.
   * - DR-17
     - The count of eight updated passes was first counted across
       freezes. After seven passes FREEZE is set while the donor channel
       is retuned, and one pass after the clear ends the case, so
       ``PEAK`` is formed from one update on the changed path (0.32 of
       its value in the convergence case). Eight passes at half the
       bench's step also adapt less than four at the bench's step.
     - High
     - The count restarts in every cycle in which FREEZE reads 1, so
       the passes after the last freeze must adapt on their own. The
       model then showed that eight passes counted from an init leave
       ``PEAK`` at 0.65, because the first three update with a zero
       gradient, so the count is 16 (0.83 from the init, 0.84 after a
       clear). The count holds for the step of the two-lane MU
       guidance; the specification says that at a smaller step, or with
       many bins limited by ``NMIN``, software must still hold the gain
       stage. The derivation no longer says that every partition is
       constrained twice.
     - The bench's freeze cases against the patched model (FREEZE set
       after seven updated passes, then cleared); equivalence of the ECO
       netlist with the patched RTL.
   * - DR-18
     - The lattice points over the coefficient stacks find no place
       within half a pitch, because the stack, its channel and the
       registers over the inner tier fill the south 208 um, so the
       capture registers in the channels lie about 190 um from the
       nearest island, and the plan's 95 islands and 148 um were read
       from a layout without islands.
     - Medium
     - A row of islands at a pitch of 80 um stands along the north
       edge of the registers over each inner tier. The counts and
       distances are those of the base layout.
     - The derivative's floorplan check (``spare_islands``,
       ``spare_reach``, ``spare_clear``) on the base layout, and its
       run with a faulty copy.
   * - DR-19
     - The plan did not say on which database the ECO is made. Spares
       added in the placement flow are a new layout, and a metal-only
       change needs a base whose cells and fill stay as they are.
     - Medium
     - The derivative with spares is the base. It is rebuilt by make
       from its own scripts and signed off under the derivative's
       configuration, and the ECO is a script on its final database,
       with its RTL and testbench change as a patch in eco/ and a
       configuration whose [frozen] table keeps the base layers,
       placement, clock tree, pins and outline.
     - Sign-off of the base under ``triangulum_two_lane.toml`` and of
       the ECO under ``triangulum_two_lane_eco_alarm.toml``.
   * - DR-20
     - If the full flag set one cycle before the alarm compares the new
       ``PEAK``, the alarm would fall for a cycle on the old ``PEAK`` at
       the eighth pass. The plan also gave two different latencies for
       the rise after a FREEZE write, and said the mark was set in the
       first running cycle.
     - Medium
     - The pass counts in the cycle in which the core reports its end,
       and the full flag and the alarm's ``PEAK`` comparison change in
       the same cycle after it. The term reads FREEZE itself beside the
       mark, so the alarm rises in the second cycle after the write. The
       mark reads 1 from the second running cycle.
     - The bench's check of ``gain_alarm`` in every cycle against the
       patched model in the freeze cases, with a case whose ``PEAK``
       crosses ``MARGIN`` at the eighth pass.
   * - DR-21
     - The change needs six flops and about twenty-five two-input gates,
       more than the control island of the register file and the alarm
       holds, and spare cells of the smallest drive cannot take a net of
       more than about 1.7 mm at the 0.3 pF limit.
     - Low
     - The ECO takes the flops and gates of the nearest islands beside
       the control island, which is the purpose of the lattice. Each
       control island also holds two buffers, and an inverter pair of
       any island serves as a repeater. The ECO's nets are judged by
       the sign-off command's slew, capacitance and fanout checks.
     - Sign-off of the ECO layout (electrical checks); the ECO run
       record with the length of its longest net.

Low-power derivative
====================

The gating plan of ``triangulum_two_lane_lp`` (specification, section
Low-power derivative) was reviewed against the requirements and that
plan alone. The reviewer worked enables one cycle early and late, the
resets, the init and the mode change, scan shift and capture, the
shortest phase at a gated leaf and hold at the fast corner through the
gates. The findings are below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-22
     - Enables named after the activity of a unit miss the cycle in
       which its registers load: a bank write's address and data load
       the cycle before the port is used, read data the cycle after, and
       a sample register with a port valid as enable takes its sample
       once and then holds 1 for 13 cycles.
     - High
     - Each enable is the OR of the load conditions of its group's
       registers, one cycle ahead where it is taken from the schedule,
       and registers that load from the ports stay on the free clock.
     - Lockstep test against release 1.3 on every bench run: every
       output in every cycle and every register of each gated group in
       every core cycle.
   * - DR-23
     - The init after ``CTRL.RUN`` (after every reset and mode change)
       clears exponents, queues and state in groups whose enable names
       only the pass or the job; a gated register with a synchronous
       clear sees no edge in the reset.
     - High
     - The init and every synchronous clear are part of the enables of
       their groups; gated registers with a reset have it asynchronous.
     - Lockstep test (the bench's mode-change and init runs); four-state
       check of the final netlist.
   * - DR-24
     - The latch gate makes its output rise later than it falls, which
       shortens the high phase at its leaves by 27 to 81 ps at loads of
       0.023 to 0.108 pF, against 45 ps of margin at the mux; an enable
       taken from a port could change at the latch's closing edge while
       the mux switches.
     - High
     - Each gate drives the root buffer of its own leaf tree; no enable
       comes from a port without a register of ``clk_core`` between;
       the handover bench measures the shortest phase at a gated leaf
       with the gate held open, at both corners.
     - Handover bench of the final layout with the gated leaf rows.
   * - DR-25
     - The budget applied the idle share to the whole register power,
       but a holding register spends only its clock-pin energy (22.9 of
       the 49.50 mW), so the planned gating reaches about 96 mW rather
       than 84 mW.
     - Medium
     - The budget counts clock-pin and tree power alone and names the
       macro reads, twiddle holds and operand holds that must add the
       rest; the first layout with gates measures each part.
     - Power check of the sign-off command on the final layout, by part.
   * - DR-26
     - sg13g2_lgcp_1 has no test input, and a mutant that ties an enable
       high changes no output, so no test would find it.
     - Medium
     - The wrapper takes ``scan_en`` into the latch together with the
       enable, as the kit's scan gate does with SCE; sg13g2_lgcp_1 stays
       the only gate cell, so the clock mux keeps its cells. A mutant
       that only opens a gate more often changes no output, which the
       sign-off command's mutant check proves and replaces; the lockstep
       register comparison finds a gate that is closed too often.
     - Scan shift check through all chains on the final netlist;
       mutants under the level's configuration; lockstep test.

Memory self-test
================

The plan of ``triangulum_two_lane_lp_mbist`` (the memory self-test of the
ten macros) was reviewed against the requirements, the plan, the
specification and interface as built, the released RTL and the kit's
macro views by one reader who had no part in it. The test time, power in
mode W with the test logic gated off, static drop, a ring reset alone and
MODE writes during a test gave no failing case. The findings are below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - MB-1
     - RUN = 0 accepted in the first cycle of a 139-cycle updating pass,
       then a start in the next packet (95 cycles later in mode W, 71 in
       mode N) sees RUN = 0 and RUNNING = 0 and starts while the pass has
       44 or 68 cycles left; the pass reads test data and loads PEAK from
       it, and no collar finds the idle cycle that BIST_EN needs. The
       same holds during the init after a core reset, since RUN resets
       to 1.
     - High
     - A start is accepted only while the block sequencer is idle (RUN =
       0, no init, no engine job, no pass), and is answered REFUSED
       otherwise.
     - Bench runs ``+test=latency +mbist=mode_w`` and ``+test=mode_n
       +mbist=mode_n``: a start in the packet after RUN = 0 inside a pass
       (both modes) and inside the first engine job (mode N), and during
       the init after a core reset (W) or RUN = 1 (N), each refused; a
       start once idle, accepted.
   * - MB-2
     - BIST_EN has no timing arc in the kit's Liberty, and the datasheet
       forbids an access in the cycle before and after it changes. With
       one idle cycle, BIST_EN dropped at the edge that samples the last
       read reaches the macro inside the 0.85 ns address hold of that
       read and can move the address to the functional side, so the last
       word is misread and reported as a fail. No timing or gate-level
       check would see it.
     - High
     - MEN and BIST_MEN are low at the edge before and the edge after
       every BIST_EN change; an assertion in each macro wrapper checks it;
       a max-delay of one period from the enable register to each pin,
       with its reason, lets timing see the path.
     - The wrapper assertion in every run of the level's bench; the
       max-delay paths in the sign-off timing of the level.
   * - MB-3
     - WB port B's read data is unloaded and the coefficient banks
       capture bits 47:0 only, so March C- on WB port B and on CB bits
       63:48 reads 192 bits with no register to compare after, and new
       registers would need room within 100 um of the pins.
     - High
     - The test covers each macro as the function uses it: WB port B is
       tested by its writes read back on port A, and CB bits 63:48 are
       written and not compared. The specification's coverage table lists
       what is left out and why.
     - Case ``port_b_write`` of ``make mbist-faults``: a stuck cell of WB2
       written through port B passes phase A and is reported on port 5 by
       the reads of port A in phase B.
   * - MB-4
     - Release 1.4 starts at 52.7%, and the floorplan check's band ends at
       54%, about 46,000 um2 more; the test logic as first planned needed
       about 49,700 um2 (54.1%).
     - High
     - No capture registers for the unread bits (MB-3), a compare of 448
       bits, shared address and command registers for the two ports, one
       first-failure record; the area derived before the RTL (33,431 um2,
       53.6%) within a budget of 35,000 um2.
     - The floorplan check's starting utilization on every placement of
       the level in CI and sign-off.
   * - MB-5
     - The bench's bad-address case and the top unit test read and write
       0x09 and expect BAD_ADDRESS, so the benches and the lockstep run
       fail while no test runs.
     - Medium
     - The three addresses are the one stated difference from release 1.4
       while idle; the level's bench moves its bad-address range past
       0x0B, and the lockstep stimulus stays off 0x09 to 0x0B.
     - Bench run ``+test=ring`` (bad addresses from 0x0C) and the top unit
       test of the level (0x0C); ``make mbist-lockstep``, equal at every
       output with the self-test cases left out.
   * - MB-6
     - The gate of the controller and collars opens only while a test
       runs, so about 500 scan flops would not shift and the scan shift
       check fails.
     - Medium
     - The gate's test enable is ``scan_en``, as for every gate of
       release 1.4.
     - Scan shift check through every chain of the level's final netlist;
       clock check of the level.

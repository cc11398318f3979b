==========================================
Triangulum-ICS interface
==========================================

.. sectnum::

Overview
========

This document gives what is seen at the ports and registers of
``triangulum``, fully enough to verify the block from. Formats, the
arithmetic and the memory map are in the specification. Where two
requests can meet on one address or resource, the outcome is given here,
or the order is stated to be free.

Sample streams
==============

Timing
------

Every sample port is sampled on the rising edge of ``clk_core``, which
is ``clk_w`` in mode W and ``clk_n`` in mode N. The rules below hold in
both modes.

======================================== ===================================
Rule                                     Value
======================================== ===================================
Transfer                                 one sample in each cycle in which
                                         ``rx_valid`` or ``ref_valid`` is 1
Spacing of one stream                    14 cycles or more
Lead of the received stream              0 to 13 cycles
rx_valid to can_valid                    exactly 3 cycles
can_valid width                          1 cycle per sample
Samples accepted                         only while STATUS.RUNNING is 1
======================================== ===================================

A sample that comes less than 14 cycles after the previous one of its
stream is dropped and sets ``STATUS.RATE_ERROR``. A sample offered while
the core is in reset, stopped (``CTRL.RUN`` = 0) or in its init is not
taken and produces no output.

Pairing and blocks
------------------

After every init, the first received sample taken is received sample 0,
and the first reference sample taken in the same cycle or later is
reference sample 0. Received samples before that reference sample are
cancelled with a zero estimate like the rest of received blocks 0 and 1.
Reference block ``k`` is reference samples ``32k`` to ``32k+31``. The
estimate for received block ``k+2`` is complete at most 448 cycles after
the last sample of reference block ``k`` was taken, and the register
``LATENCY`` gives the measured figure of the last block.

Output
------

``can = sat16(rx - est)`` on I and Q. Received blocks 0 and 1 after an
init use a zero estimate, so ``can`` equals ``rx`` there. If
``CTRL.FREEZE`` is set when an init ends, the coefficients stay zero and
``can`` equals ``rx`` in every block until FREEZE is cleared.

Lane count
==========

The block is built with one MAC lane (release 1.1) or with two (the
two-lane derivative). The ports, the registers and the output rules are
the same for both. The lane count changes the value of ``ID``, the step
that converges and the delay with which FREEZE takes effect, as the table
below gives. Cycles are ``clk_core`` cycles at the full sample rate.

=============================================== ============ ============
Item                                            LANES = 1    LANES = 2
=============================================== ============ ============
``ID``                                          0x54524901   0x54524902
Blocks that update                              Even blocks  Every block
``MU`` for the case ``converge``                3            4
FREEZE set to the last coefficient write        266 cycles   139 cycles
FREEZE cleared to the first pass that updates   896 cycles   448 cycles
=============================================== ============ ============

ID
--

Bits 31:8 of ``ID`` read 0x545249 in every build, and bits 7:0 give the
lane count. Software reads ``ID`` to choose ``MU`` and to time FREEZE.

Step size
---------

One lane updates the coefficients in every second block only, so it needs
a step twice as large, which is ``MU`` one lower, to follow the same loop.
The case ``converge`` of the testbench, a repeater loop of gain 2.0 with
three echoes, was run in the model at each ``MU`` with ``NMIN`` = 8. The
table gives the residual echo, the cancelled samples less the donor,
relative to the donor power over blocks 30 to 39 and 140 to 149.

==== ================== ==================
MU   LANES = 1 (dB)     LANES = 2 (dB)
==== ================== ==================
2    29.1 / 27.8        30.2 / 30.2
3    13.1 / -3.2        11.6 / -2.9
4    13.9 / 21.8        -6.7 / -8.5
5    20.5 / 29.2        -2.2 / -11.6
6    24.0 / 26.7        13.6 / -7.6
==== ================== ==================

One lane converges at ``MU`` = 3 alone. Two lanes converge at 3, 4 and 5,
fastest at the reset value of 4, while 5 settles lower but later. Note
that the step that suits a given repeater depends on its loop gain, so
these values are a starting point.

FREEZE delays
-------------

A CTRL write that sets FREEZE can be accepted in the start cycle of a pass
that updates, which then runs to its end. A write that clears it can be
accepted in the start cycle of a frozen pass, which stays frozen. The
specification (section Freeze, Sampling) derives the bounds of the table
from the block schedule. With two lanes the pass lasts 139 cycles. It
starts 111 cycles after the last reference sample of its block, or 74
after a frozen block, so the pass of the next block starts at most 448
cycles after that of a frozen pass. With one lane the update pass lasts
266 cycles, and the next pass that can update is two blocks later. In a
simulation of the one-lane RTL, and of the two-lane RTL before its
central registers (specification, section Two-lane derivative), a pass
wrote its first coefficient word 9 cycles after its start and its last 2
cycles before its end. The central registers add one cycle after the
last write, so the two-lane bound is taken as the whole pass.

Gain alarm
==========

``gain_alarm`` is a level output on ``clk_core``. The cases in which it
is high are given in the specification's section on the gain alarm,
and on the two-lane derivative from release 1.3 also in its section on
the gain alarm while frozen. While ``rst_n`` is low it is high without a
clock.

Memory self-test
================

The level ``triangulum_two_lane_lp_mbist`` adds a memory self-test of the
ten macros, started and read over the ring at the registers BIST_CTRL
(0x09), BIST_STATUS (0x0A) and BIST_FAIL (0x0B). Their fields, the port
numbering and the algorithm are given in the specification's section
Memory self-test. On the earlier levels these addresses answer
BAD_ADDRESS. While no test runs, every output and every other register
behaves as on release 1.4.

A test runs as below. Cycles are ``clk_core`` cycles of the mode in use.

1. Write CTRL with RUN = 0. A pass or engine job that is running runs to
   its end, within one block of 448 cycles.
2. Write BIST_CTRL with START = 1 and the macros to test in MACROS. While
   the pass or job still runs, the start is answered REFUSED and must be
   written again.
3. Read BIST_STATUS until BUSY = 0 and DONE = 1. A test of all ten macros
   takes 12,296 cycles, 87.8 us in mode W and 117.1 us in mode N.
4. Read BIST_STATUS for FAIL and PORT_FAIL, and BIST_FAIL for the first
   failure.
5. Write CTRL with RUN = 1. The init clears all ten macros before the
   block takes samples.

Ring
====

Packets
-------

The packet format and the statuses are given in the specification. The
segment forwards every byte with a latency of exactly one ``clk_ring``
cycle.

Meeting requests
================

The cases below are those in which two requests meet on one address or
resource, and their outcome.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A ring write of STATUS with bit 4 or 6 set in the cycle in which
       the core sets that bit
     - The bit stays set: a new event wins over the clear.
   * - A ring read of PEAK, BLOCKS or LATENCY in the cycle in which the
       core updates it
     - The read returns either the old or the new value; the order is
       free. The value is never a mix of the two.
   * - A ring write of CTRL with a MODE different from the current one
       while RUN is 1
     - REFUSED; no field of the write takes effect, FREEZE included;
       STATUS.MODE_REFUSED is set.
   * - A ring write of CTRL that changes MODE and FREEZE while RUN is 0
     - Every field takes the written value and the handover starts. The
       passes after the next init follow the new FREEZE.
   * - A ring write of CTRL that changes FREEZE, accepted in the core
       cycle in which a MAC pass starts
     - That pass follows the old value and the pass of the next block the
       new one.
   * - A ring write of CTRL that changes FREEZE while a MAC pass runs
     - The pass keeps the value that it started with, so it updates
       either every coefficient word or none. The next pass follows the
       new value.
   * - A ring write of CTRL that sets RUN from 0 to 1 and FREEZE to 1
     - The init clears the coefficients, and the passes after it are
       frozen until FREEZE is cleared. Until then the estimate is zero
       and ``can`` equals ``rx``, and afterwards the adaptation starts
       from zero. ``PEAK`` keeps its old value until the first pass
       after the init ends and then reads 0. On the one-lane block
       ``gain_alarm`` falls once ``ALARM_HOLD`` blocks with valid
       estimates have passed (for any MARGIN above 0), although nothing
       is cancelled, and system software must hold the gain stage
       meanwhile. On the two-lane derivative from release 1.3 it stays
       high until FREEZE is cleared and 16 passes in a row have updated
       (specification, Freeze, Gain alarm while frozen).
   * - On the two-lane derivative from release 1.3, a ring write of
       CTRL that sets FREEZE after fewer than 16 passes have updated since
       the init, or clears it before the 16th
     - ``gain_alarm`` is high from the second cycle after the write that
       set FREEZE until 16 passes in a row have updated after the clear;
       the count restarts at every FREEZE. A pass counts when it started
       with FREEZE clear and ends before FREEZE reads 1, so a pass that
       ends in the cycle of the write counts. After 16 updated passes
       FREEZE changes nothing in the alarm.
   * - A ring write of CTRL that clears RUN and changes FREEZE
     - Both fields are written, and the block in flight is abandoned as
       for any clear of RUN. The passes after the next init follow the
       new FREEZE.
   * - ``rst_n`` while FREEZE is 1
     - FREEZE returns to 0 with the other settings, so the block adapts
       from the init that follows the reset. ``ring_rst_n`` alone leaves
       FREEZE unchanged.
   * - A ring read of CTRL after a write that changed FREEZE
     - The read returns the written RUN, MODE and FREEZE in bits 2:0, and
       bits 31:3 are zero. It does not show whether the pass in flight
       has taken the new value. Reads of ``BLOCKS`` before and after the
       write bound the blocks that followed the old and the new value
       (specification, Freeze, Sampling).
   * - A ring write of CTRL that clears RUN while a block is processed
     - The block is abandoned, no further sample is taken, and
       ``gain_alarm`` rises in the next cycle. The next RUN = 1 starts an
       init.
   * - A ring access while ``rst_n`` is low, during the init of the
       reset synchronizers or during a handover
     - NOT_READY; the access has no effect.
   * - ``rst_n`` falls while a ring access is in progress
     - An access whose acknowledge a ``clk_ring`` edge has sampled before
       ``rst_n`` falls is answered with its own response (a read OK with
       the register's value, a write OK). Any other access is answered
       NOT_READY with zero data, even one that the core performed. A
       read is never answered OK with other data, and the reset undoes a
       performed write either way, so the setting reads its reset value
       after the reset.
   * - A ring access offered while a MODE write starts a handover
     - The MODE write is acknowledged before the old clock stops, and its
       acknowledge stays high until the new clock runs, so no other
       access starts during the handover. An access offered then is
       answered NOT_READY and has no effect.
   * - A ring write to a read-only register other than STATUS
     - No effect; the status is OK. Bytes 13 to 16 of every response
       other than a read answered OK are zero.
   * - ``ring_rst_n`` during an access
     - The core either completes the access with the held address and
       data or never sees it; a setting is never written with other
       values. The response is lost with the packet.
   * - A reference or error sample write and an engine or pass access to
       the same working bank in one cycle
     - The engine or pass has the bank port; the sample waits in its
       queue. The engine reads a reference frame only after every sample
       of it has been written.
   * - The estimate prefetch and an engine or pass read of the same bank
     - The engine or pass has the port; the prefetch keeps two samples
       ahead, so the received sample never waits.
   * - The engine's history writes and the pass's history reads
     - Never in the same cycle; the schedule runs the pass after the FFT
       of ``x(k)``.
   * - A lane's coefficient read and its write-back
     - Never in the same cycle: reads and writes of one macro use
       opposite cycle parities.
   * - On the memory self-test level, a write of BIST_CTRL with
       START = 1 in the packet after a write of RUN = 0, while the pass
       or engine job that was running runs on
     - REFUSED; nothing changes. The pass or job runs to its end, and a
       start after it has ended is accepted.
   * - On the memory self-test level, a start during the init after a
       core reset (RUN resets to 1) or while RUN is 1
     - REFUSED; nothing changes.
   * - On the memory self-test level, a start while a test is busy, or
       with MACROS = 0
     - REFUSED; the test in progress and its results are unchanged.
   * - On the memory self-test level, a start once the sequencer is idle
     - OK. BUSY reads 1 from the accepting edge, and DONE, FAIL,
       PORT_FAIL and BIST_FAIL read 0 until the test finds a failure or
       ends.
   * - On the memory self-test level, a write of BIST_CTRL with
       START = 0
     - MACROS takes the written value and the status is OK, except while
       a test is busy, when the write is REFUSED and changes nothing.
   * - On the memory self-test level, a write of CTRL that sets RUN or
       changes MODE while a test is busy
     - REFUSED; no field of the write takes effect;
       STATUS.MODE_REFUSED is set.
   * - On the memory self-test level, a write of CTRL with RUN = 0 and
       MODE unchanged while a test is busy
     - OK; FREEZE takes the written value, and the test runs on.
   * - On the memory self-test level, a read of BIST_STATUS or
       BIST_FAIL while a test is busy
     - OK; the read shows BUSY = 1 and the failures found so far, with
       the first one in BIST_FAIL once VALID is set.
   * - On the memory self-test level, a write of BIST_STATUS or
       BIST_FAIL
     - No effect; the status is OK.
   * - On the memory self-test level, ``rst_n`` during a test
     - The test ends. Every ``BIST_EN`` falls at once, the results read 0,
       and the contents of the macros are undefined; RUN resets to 1, so
       the init after the reset clears them. Ring accesses during the
       reset are answered NOT_READY.
   * - On the memory self-test level, ``ring_rst_n`` during a test
     - The test runs on, and its results are read after the ring reset.
       A ring access cut by the reset is lost with its packet.
   * - On the memory self-test level, ``rst_n`` and ``ring_rst_n``
       together during a test
     - As for ``rst_n`` alone.
   * - On the memory self-test level, samples offered during a test
     - Not taken, since RUN is 0, and no output is produced.

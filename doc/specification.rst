==========================================
Triangulum-ICS feedback canceller
==========================================

.. sectnum::

Design
======

Triangulum-ICS is the feedback canceller of an on-channel broadcast
gap-filler. The repeater retransmits the donor channel on the same
frequency, and part of its output leaks back into the donor antenna. The
block identifies that leakage with a partitioned frequency-domain LMS
filter (overlap-save, 32-sample blocks, 64-point transforms, four
partitions, 256 complex taps) and subtracts the estimate from each
received sample ahead of the gain stage.

The block is one flat level, ``triangulum``, in IHP SG13G2, with ten SRAM
macros. It runs at 140 MHz in mode W (8 MHz channels, 10 MSps) and at
105 MHz in mode N (6 MHz channels, 7.5 MSps), and is tested in a third
mode, scan shift, on a 25 MHz scan clock. In both functional modes the
block takes one sample of each stream in every 14 core cycles, so one
block of 32 samples lasts 448 core cycles.

The block contains the units below.

============================ ==============================================
Unit                         Function
============================ ==============================================
Sample path                  Captures received and reference samples,
                             subtracts the estimate, saturates, drives the
                             cancelled samples and queues the error samples
Transform engine             Memory-based radix-2^2 FFT and IFFT of 64
                             points in block floating point
Working banks                Four two-port macros for transform data, sample
                             frames, spectra, power and the estimate
MAC lanes                    ``LANES`` lanes (planned 2, built with 1). Each
                             filters with the current coefficients and
                             updates them
Step normalizer              Smooths per-bin power and turns it into a
                             power-of-two step
Stability monitor            Forms the per-bin response bound of the
                             estimated path and raises ``gain_alarm``
Block sequencer              Runs the per-block schedule and the rotation of
                             the gradient constraint
Ring segment                 8-bit register ring on ``clk_ring`` with a
                             handshake into the core
Clock and reset              Glitch-free clock mux, reset synchronizers
============================ ==============================================

Algorithm
=========

Notation
--------

Block ``k`` of the reference stream holds reference samples ``32k`` to
``32k+31``. ``X(k)`` is the 64-point DFT of the frame made of reference
blocks ``k-1`` and ``k`` in time order. ``W(p)``, ``p = 0..3``, is the
frequency-domain coefficient vector of partition ``p``. The error block
``e(j)`` holds the 32 cancelled samples of received block ``j``, and
``E(j)`` is the DFT of the frame made of 32 zeros followed by ``e(j)``.

Filter and update
-----------------

The processing of reference block ``k`` starts when its last sample has
been written. It computes, for every bin ``f``:

* ``Y(k)(f) = sum over p of X(k-p)(f) * W(p)(f)``
* ``W(p)(f) += mu(f) * conj(X(k-3-p)(f)) * E(k-1)(f)``

Both use the coefficient value read at the start of the pass. The
estimate for received block ``k+2`` is the second half (time samples 32
to 63) of the inverse DFT of ``Y(k)``. The 256 complex coefficients
(four partitions of 64 bins) hold 128 time taps once constrained, so the
filter covers feedback delays of 64 to 191 samples, starting at the
supported delay of two blocks. Received blocks 0 and 1 after an init use
an estimate of zero. The frame of ``X(0)`` after an init takes reference
block -1 as zeros.

Gradient constraint
-------------------

Every partition receives its gradient in every block. The coefficients of
one partition a block, ``c = k mod 4``, are constrained. After the pass
has updated ``W(c)``, the pass also writes ``W(c)`` rounded to 16 bits
into the working banks. The engine takes that frame through the IFFT,
sets time samples 0 to 31 to zero, keeps the wrap-around half (32 to 63),
and takes it back through the FFT. The next pass that updates subtracts
this correction from ``W(c)``. Only the correction passes through the
16-bit engine, so the coefficients keep 24 bits.

Arithmetic
==========

This section is normative. The reference model implements it bit for bit.

Number formats
--------------

========================= ================================================
Quantity                  Format
========================= ================================================
Samples (rx, ref, can)    16-bit two's complement I and Q
Macro word (32 bits)      I in bits 31:16, Q in bits 15:0
Transform data            16-bit mantissas I and Q with one exponent per
                          frame (value = mantissa x 2^exponent)
Twiddles                  16-bit, 14 fraction bits, ``round(16384 cos)``
                          and ``round(-16384 sin)``
Coefficients              24-bit I and Q, value = integer / 2^21, held in
                          coefficient word bits 47:24 (I) and 23:0 (Q)
Power                     32-bit unsigned
========================= ================================================

``sat16(v)`` clamps ``v`` to [-32768, 32767], ``sat24(v)`` to
[-2^23, 2^23-1] and ``sat25(v)`` to [-2^24, 2^24-1]. ``v >>> s`` is an arithmetic shift right (floor
division by 2^s). ``round_shift(v, s)`` is ``(v + 2^(s-1)) >>> s`` for
``s > 0`` and ``v`` for ``s = 0``.

Transform
---------

The engine computes the unnormalized 64-point DFT
``Z(f) = sum over n of z(n) exp(-2 pi i f n / 64)`` in three radix-4
decimation-in-frequency passes, each built from two radix-2 stages
(radix-2^2). The input is in natural order and the output in base-4
digit-reversed order: bin ``f`` is held at frame position
``digitrev4(f)``.

Pass ``s`` (0, 1, 2) has group size ``G = 64 / 4^s`` and quarter
``q = G/4``. For each group base ``g`` and each ``j`` in ``0..q-1`` it
reads ``a, b, c, d`` from positions ``g+j``, ``g+j+q``, ``g+j+2q``,
``g+j+3q`` and forms:

* ``t0 = a + c``, ``t1 = a - c``, ``t2 = b + d``, ``t3 = b - d``
* ``A = t0 + t2``, ``C = t0 - t2``
* ``B = t1 - i*t3``, ``D = t1 + i*t3``

then writes ``A``, ``B * T(j)``, ``C * T(2j)``, ``D * T(3j)`` back to the
positions of ``a``, ``b``, ``c``, ``d``, where ``T(m)`` is the twiddle
``exp(-2 pi i m / G)``, taken from the 64-point table at index
``m * 64 / G``. A twiddle product is
``(x * t + 8192) >>> 14`` on each real part of the full complex product.
A twiddle of index 0 is (16384, 0), so that product returns its input.

Block floating point. Before each pass the engine takes
``m = max over the 64 values read by the pass of max(|I|, |Q|)`` and the
smallest ``s >= 0`` with ``m < 2^(12+s)``. Every value read by that pass
is replaced by ``round_shift(value, s)``, and the frame exponent grows by
``s``. Inputs then lie within ±4096, so no butterfly output can pass
±23170 and no saturation is needed. The exponent of a transform is the
sum of its three shifts, ``b``.

The IFFT is the same engine with I and Q exchanged on every value read by
the first pass and on every value written by the last pass. It returns
``64 x IDFT``. Zeroed frame positions (the first half of the error frame
and of the correction frame) read as zero and count in ``m`` as zero.

Filter
------

For bin ``f`` and partition ``p``, with ``x = X(k-p)(f)`` of exponent
``ex(p)`` and ``w = W(p)(f)`` as read:

* ``pr = x.I * w.I - x.Q * w.Q``, ``pq = x.I * w.Q + x.Q * w.I``
* ``u(p) = pr >>> (22 - ex(p))`` (and likewise for Q)
* ``Y16(f) = sat16((u(0) + u(1) + u(2) + u(3) + 8) >>> 4)``

``Y16`` is the filter output divided by 32 (one unit of ``Y16`` is 32
sample units). The IFFT of ``Y16`` gives mantissas ``o`` with exponent
``b``. The estimate of received sample ``32(k+2)+m`` is, for each of I and Q,
``sat16(floor((o * 2^b + 1) / 2))`` with ``o`` the IFFT output at time
position ``32+m``.

Step normalizer
---------------

For every bin the normalizer keeps a smoothed power ``P(f)``, cleared by
the init. In the pass of block ``k``, with ``x = X(k)(f)`` of exponent
``ex``:

* ``pw = x.I^2 + x.Q^2``
* ``pt = min(2^32-1, floor(pw * 2^(2 ex - 16)))``
* ``P'(f) = min(2^32-1, P(f) - (P(f) >>> 3) + (pt >>> 3))``

The step of bin ``f`` is set from the value before the update:
``n(f) = max(floor(log2(max(P(f), 1))), NMIN)``, with ``NMIN`` from the
register ``STEP``.

Update
------

For bin ``f`` and partition ``p``, with ``xg = X(k-3-p)(f)`` of exponent
``exg`` and ``e = E(k-1)(f)`` of exponent ``ee``:

* ``gr = xg.I * e.I + xg.Q * e.Q``, ``gq = xg.I * e.Q - xg.Q * e.I``
* ``sh = exg + ee + 5 - MU - n(f)``, with ``MU`` from the register ``STEP``
* ``dw = round_shift(g, min(-sh, 34))`` for ``sh < 0``, and
  ``dw = g << min(sh, 8)`` for ``sh >= 0``, on each of I and Q
* for the partition ``c'`` constrained by the previous pass that updated,
  ``corr = sat25(C(f) << (bc + 2))``, with ``C`` the correction spectrum
  of exponent ``bc``; for the other partitions ``corr = 0``
* ``W'(p)(f) = sat24(w + dw - corr)``

Spectra of blocks before the first block after an init are zero. The
first pass that updates after an init has no correction.

The constrained partition's frame is
``W16(f) = sat16(round_shift(W'(c)(f), 8))``. The correction mantissas
``C`` are the FFT output of the IFFT output of ``W16`` with time samples
0 to 31 set to zero, and ``bc`` is the sum of the two transforms'
exponents.

Stability monitor
-----------------

For every bin the monitor forms
``S(f) = sum over p of mag(W'(p)(f))``, with
``mag(z) = max(|z.I|, |z.Q|) + (min(|z.I|, |z.Q|) >>> 1)``. At the bins
the sum of the partitions' magnitudes bounds the response of the
estimated path, and unlike the response itself it does not vanish when
two echoes 64 samples apart cancel in the bins. ``PEAK`` is the maximum of
``S(f) >>> 8`` over the 64 bins, saturated to 16 bits. At the end of every
pass the alarm condition is ``PEAK >= MARGIN``.

Sample path
===========

Sample interfaces
-----------------

Each stream is valid-qualified. A sample is transferred in every cycle of
``clk_core`` in which its valid input is high. Samples of one stream must
be at least 14 cycles apart. A sample that comes earlier is dropped and
sets ``STATUS.RATE_ERROR``.

The received stream may lead the reference stream by less than one slot:
received sample ``n`` arrives at most 13 cycles before reference sample
``n`` and never after it.

Pairing after an init. Once the init has ended, the first received sample
is received sample 0, and the first reference sample at or after that
cycle is reference sample 0. The samples taken before are discarded and
are not output.

Cancelled samples
-----------------

Received sample ``n`` taken in cycle ``t`` is output on ``can_i`` and
``can_q`` with ``can_valid`` high in cycle ``t+3``:
``can = sat16(rx - est)``, on I and Q, where ``est`` is the estimate of
sample ``n``. The error sample of ``n`` is ``can``. While the core is in
reset, stopped or in init, no sample is taken and ``can_valid`` is low.

Schedule
========

The schedule of one block with ``LANES = 2``, counted from the cycle after
the last reference sample of block ``k`` is written, is below. Each step
starts when the previous one ends.

============================================================ ======
Step                                                         Cycles
============================================================ ======
FFT of the frame of x(k), interleaved with the FFT of the     110
correction frame of block k-1
MAC pass, 256 taps on two lanes, pipeline included             138
IFFT of Y(k), interleaved with the IFFT of W16(c)              110
FFT of the error frame e(k)                                    75
Spare                                                          15
============================================================ ======

The estimate for received block ``k+2`` is therefore complete 358 cycles
after the last sample of reference block ``k``, against the limit of 448.
The engine's read-to-write latency is 8 cycles. A job of two transforms
takes 102 cycles plus that latency, so 8 is also its largest value within
the 110 cycles of the table; the schedule model shows the block itself
outlasting 448 cycles only from a latency of 12. In the two-lane derivative
the pass takes 139 cycles, so 14 are spare (section Two-lane derivative).

With ``LANES = 1`` blocks alternate after the init between update blocks
(even block numbers) and filter-only blocks. An update block runs one tap
a cycle with the filter and the update. A filter-only block uses both
multipliers of the lane for filter products, two a cycle, and writes no
coefficient and no ``W16``. Update block ``k`` constrains partition
``(k/2) mod 4``, and its correction is subtracted in the next pass that
updates. The steps are below, in cycles after the last reference sample of
the block, from the schedule model.

============================================================ ===== =====
Step                                                         Start End
============================================================ ===== =====
Update block: FFT of x(k)                                    2     74
Update block: pass, one tap a cycle                          74    340
Update block: IFFT of Y(k)                                   340   412
Filter-only block: FFT of x(k) and IFFT of W16               2     111
Filter-only block: pass, two filter products a cycle         111   249
Filter-only block: IFFT of Y(k) and the correction FFT       249   358
Filter-only block: FFT of e(k)                               358   430
============================================================ ===== =====

The error frame of a filter-only block is taken through the FFT at the
end of that block, so that ``E(k-1)`` is ready for the update block
``k`` that follows. The error frames of update blocks are not used.

Freeze
======

Operation
---------

``CTRL.FREEZE`` stops the adaptation while the filter goes on cancelling.
System software sets it while the adaptation should not follow the
signals, for example while the donor channel is retuned or the gain stage
is calibrated, and clears it afterwards. The coefficients keep their values
meanwhile.

A frozen pass filters with the stored coefficients, so the estimate and
the cancelled samples go on as before. The step normalizer still smooths
the power ``P``, the reference history and the error spectra are still
written, ``PEAK`` and ``gain_alarm`` are still formed at the end of every
pass, and ``BLOCKS`` still counts. ``PEAK`` is formed from the held
coefficients and therefore keeps its value while FREEZE is set, until an
init. The init clears the coefficients but not ``PEAK``, which keeps its
old value until the first pass after the init ends. That pass loads it
again, with 0 while the coefficients are still zero.

A frozen pass writes no coefficient word, neither the update nor the
correction of the gradient constraint. It writes no ``W16``, and the
IFFT of ``W16`` is not started. A correction that is ready stays ready,
and the next pass that updates subtracts it.

Sampling
--------

FREEZE, MU and NMIN are sampled in the start cycle of every MAC pass,
and the pass keeps those values until it ends. A pass that starts with
FREEZE set is frozen. A pass that starts with FREEZE clear updates in
full even if FREEZE is set while it runs, so a pass is never half
updated. A CTRL
write accepted in the start cycle of a pass is not seen by that pass,
which follows the old value, and the pass of the next block follows the
new one.

A change of FREEZE thus reaches the pass of the next block at the latest.
At the full sample rate a block lasts 448 cycles, and with one lane a pass
starts 74 cycles after the last reference sample of its block, or 111
cycles when the engine job before it also takes ``W16`` through its IFFT
(see "Schedule"). The longest delay from an accepted CTRL write to the
first pass that follows it is therefore 448 + 111 - 74 = 485 cycles, for
a write that sets FREEZE in the start cycle of a pass that updates.

With one lane that next pass can be a filter-only pass, so the bounds
that matter are those on the coefficient writes. A set is worst when it
is accepted in the start cycle of a pass that updates, which still runs
to its end. A clear is worst when it is accepted in the start cycle of a
frozen pass that would otherwise update. With one lane the next pass
that can update is that of the next even block, two blocks later, and
both passes start 74 cycles after the last reference sample of their
block, because the engine job before an even block never carries
``W16``. With two lanes it is the pass of the next block, which starts
no later in its block than the frozen pass did, because a frozen block
leaves no correction FFT for the job that follows it.

The bounds at the full sample rate are below.

================================== ================================ ======
Bound                              Derivation                       Cycles
================================== ================================ ======
Set to last coefficient write,     Update pass, 74 to 340           266
one lane
Clear to first pass that updates,  2 x 448 + 74 - 74                896
one lane
Set to last coefficient write,     MAC pass of the derivative       139
two lanes
Clear to first pass that updates,  One block, 448                   448
two lanes
================================== ================================ ======

Software that needs to know which blocks were frozen can read ``BLOCKS``
before and after the CTRL write, with no init between the reads. The
count steps at the end of each block (see "Block sequencer"), and the
pass of a block starts only after the previous block has ended. If the
reads return ``m`` and ``n``, blocks 0 to ``m - 1`` had ended before the
write and were processed with the old value. Block ``n`` had not ended
at the second read, so every block after it starts its pass after the
write and follows the new value. Blocks ``m`` to ``n`` can have followed
either. Because the count wraps, software compares the two reads modulo
2^16, which holds while they are fewer than 65,536 blocks apart (0.21 s
in mode W, 0.28 s in mode N).

One lane
--------

With one lane only the even blocks update. The pass of a frozen even block
runs as that of a filter-only block, two filter products a cycle, and is
128 cycles shorter than the pass of an update block. The other steps of
the block are unchanged, and the error spectrum is still formed in the odd
blocks alone. Because a frozen block writes no ``W16``, the filter-only
block after it runs neither the IFFT of ``W16`` nor the correction FFT.
With one lane ``LATENCY`` reads 421 for an updated block, 367 for the
filter-only block after it and 293 for the other blocks.

The constrained partition of an updated block ``k`` is ``(k/2) mod 4``,
counted from the block number and not from the updates made, so a frozen
update block skips its partition in the rotation. With two lanes every
block that is not frozen updates and constrains partition ``k mod 4``.

Two lanes
---------

With two lanes FREEZE can change at any block, and every pass lasts 139
cycles, frozen or not. A frozen block writes no ``W16``, so its second
engine job carries no IFFT of ``W16`` and the first engine job of the
next block no correction FFT. The pass of the block after a frozen block
therefore starts 74 cycles after its last reference sample instead of
111. In a simulation of the two-lane RTL before its central registers
``LATENCY`` read 367 cycles for an updated block after an updated one,
330 for a frozen block after an updated one or the reverse, and 293 for a
frozen block after a frozen one, so it reads lower while FREEZE is set.
The central registers add one cycle to each, and the bench measured 368
for updated blocks on the derivative.

Init, resets and CTRL writes
----------------------------

An init clears the coefficients whatever the value of FREEZE, and FREEZE
keeps its value through the init. If FREEZE is set when the init ends,
the coefficients stay zero, the estimate is zero and the cancelled samples
equal the received samples until FREEZE is cleared. Adaptation then starts
from zero coefficients. The core reset clears FREEZE, so the block adapts
after the init that follows it. ``ring_rst_n`` alone does not change
FREEZE.

A CTRL write writes RUN, MODE and FREEZE together. Software must
therefore carry the current FREEZE in every CTRL write, each write of a
mode change included, and normally writes CTRL by read-modify-write. A
CTRL write that is refused for its MODE changes no field, FREEZE
included. It is answered REFUSED and sets ``STATUS.MODE_REFUSED``, as
any refused CTRL write does.

Gain alarm while frozen
-----------------------

The stability monitor judges the held coefficients and not the real
feedback path. While FREEZE is set, ``PEAK`` and ``gain_alarm`` cannot
follow a change of the path, and the monitor is blind to a path that
grows. In release 1.0 and its ECO the hazard is left to software: after
an init that ends with FREEZE set, the coefficients stay zero, the first
pass sets ``PEAK`` to 0, and with any ``MARGIN`` above 0 ``gain_alarm``
falls once ``ALARM_HOLD`` blocks with valid estimates have passed,
although nothing is cancelled. The same happens when FREEZE is set a few
blocks after an init, with ``PEAK`` formed from barely adapted
coefficients. On that block, system software must hold the gain stage at
a safe level while FREEZE is set.

The two-lane derivative from release 1.3 closes the hazard in the block,
by a metal-only ECO (see "Spare cells"). The alarm rules of the section
"Gain alarm" still hold, and one case is added:

* ``gain_alarm`` is high while FREEZE has been set since the last init
  and fewer than ``ADAPT_PASSES`` = 16 passes in a row have updated since
  FREEZE was last set.

A pass has updated when it started with FREEZE clear, so it wrote its
coefficient words, and it counts in the cycle in which the core reports
its end (the cycle before the alarm compares the new ``PEAK``). The count
is cleared in every cycle in which the core is not running (after
``rst_n``, from the clear of ``CTRL.RUN`` through the init), as the count
of valid blocks is, and in every cycle in which ``CTRL.FREEZE`` reads 1.
It stops at 16, and a full flag keeps that until the core stops. The mark
that FREEZE has been set is cleared while the core is not running, and is
set in every running cycle in which ``CTRL.FREEZE`` reads 1. The added
term is (FREEZE or mark) and not full, on the register values of the
cycle, and ``gain_alarm`` stays a register. The alarm thus rises in the
second cycle after a CTRL write that sets FREEZE, and at the end of the
sixteenth updated pass the full flag and the new ``PEAK`` reach the alarm in
the same cycle, so the alarm cannot fall for one cycle on the old
``PEAK``.

The count is taken from the two-lane convergence case of the bench at the
step of the two-lane MU guidance (``MU`` = 4, ``NMIN`` = 8), by the
model. Each updated pass of the derivative updates all 256 taps, and the
gradient constraint follows the block number, so every partition is
constrained at least once in any four updated passes in a row. The first
three passes after an init update with a zero gradient, because no error
spectrum is formed yet, so ``PEAK`` reads 0 after them. The table gives
``PEAK`` against its value at block 149, counted from the init and from
block 3, as after a clear of FREEZE long after the init.

============================== ============ ============ ============
Counted from                   1st pass     8th pass     16th pass
============================== ============ ============ ============
The init (block 0)             0.00         0.65         0.83
Block 3                        0.32         0.87         0.84
============================== ============ ============ ============

From the 16th pass on, ``PEAK`` stays between 0.75 and 1.00 of that
value. Eight passes leave it at 0.65 when they are counted from the init,
so the count is 16, which needs four count bits. A larger count would need
one flop more for each doubling. The count holds for that step. At a
smaller ``MU``, or where the step of many bins is limited by ``NMIN``,
sixteen passes adapt less, and software that freezes soon after an init at
such a setting must still hold the gain stage itself.

The count restarts at every FREEZE, so that the passes after a freeze
must adapt on their own: a path that changed while the block was frozen
is learnt again before the alarm may fall. The mark keeps the alarm high
after FREEZE is cleared until the count is reached. Without FREEZE the
alarm rules are those of release 1.0, so a block that is never frozen
sees no change. Once 16 passes in a row have updated, FREEZE no longer
raises the alarm, because the full flag is cleared only when the core
stops, and the monitor is again blind while FREEZE is set, as before.

The change is made on the layout of the two-lane derivative with spare
cells, which release 1.3 signs off first under the derivative's own
configuration. The ECO is then a script on that layout's final database,
and the RTL, model and testbench change is a patch in eco/ applied to a
copy. The six registers (four count bits, the full flag and the mark)
are spare flops, and the logic between them takes spare gates. Their
inputs are register outputs of the base netlist: ``CTRL.RUN``, ``CTRL.FREEZE``,
the sequencer's state and its registered pass end, the pass's update
enable, and the data input of ``gain_alarm``.

The cases in which the new rule meets other events are below.

============================================ ===================================================
Event                                        Outcome
============================================ ===================================================
Init that ends with FREEZE set               Count held at 0 and mark set from the second
                                             running cycle, so ``gain_alarm`` stays high from the
                                             clear of RUN until FREEZE is cleared and 16 passes
                                             in a row have updated
FREEZE set after 1 to 15 updated passes      ``gain_alarm`` is high from the second cycle after
                                             the write; the count restarts, and the case ends
                                             at the 16th updated pass after the clear
FREEZE cleared before 16 updated passes      The alarm stays high; the passes after the clear
                                             update and count, and the case ends at the 16th
FREEZE set after 16 updated passes           No change: the rules of release 1.0
Pass that ends in the cycle of a FREEZE      The pass counts if it started with FREEZE clear,
write                                        since FREEZE reads the new value a cycle later. A
                                             pass that ends while FREEZE reads 1 does not count,
                                             because the count is cleared
Clear of ``CTRL.RUN``, mode change           Count and mark cleared while the core is stopped;
                                             FREEZE keeps its value through the init, so a
                                             frozen mode change raises the alarm again after it
``rst_n``                                    Count, mark and FREEZE cleared; ``gain_alarm``
                                             high from the reset as before
``ring_rst_n``                               No effect on the count, the mark or FREEZE
Raise of ``ALARM_HOLD``                      Independent: the alarm is high while either case
                                             holds
============================================ ===================================================

Core structure
==============

The core below the clock mux contains the sample path, the working banks,
the block sequencer, the transform engine and the MAC pass. This section
describes the first three as built.

Bank ports
----------

Every input of a working macro passes one register beside the macro
(request staging), and every read output one capture register. A read
requested in cycle ``t`` returns its data in cycle ``t+3``, and a write
requested in cycle ``t`` is written at the end of cycle ``t+1``. Port A
reads and port B writes, except during the init.

The owners of each bank port are listed below. The engine and the pass
are never active together, which an assertion checks, and sample traffic
takes a bank port only in a cycle that its owner leaves free.

====== ============================================ ========================
Port   Owner                                        Sample traffic
====== ============================================ ========================
A      Engine reads (all banks), pass reads (per    Estimate reads
       bank), init clear of words 0 to 127
B      Engine writes (all banks), pass writes (per  Reference and error
       bank), init clear of words 128 to 255        writes
====== ============================================ ========================

Sample write queues
-------------------

Reference and error samples each wait in a queue of four entries. An
entry holds the bank, the word and the data of one sample, and a flag on
the last sample of a block. In every cycle the fuller queue, or the
reference queue when both hold as many, writes its oldest entries in
order for as long as each finds a free bank port that no earlier entry of
the cycle has taken. The other queue then does the same with the ports
that are left. Consecutive samples of one stream never share a bank, so
one free engine cycle writes at least two entries.

The depth is set by the engine's sparsest pattern, one free cycle in 17.
A cycle model of the arbitration, run over the block schedule for every
lead of 0 to 13 cycles and every phase of the free cycles, holds at most
three entries in either queue. With the engine busy without end it holds
four, and never more. Assertions check that no entry enters a full queue
and that no bank port has two masters in a cycle.

Estimate prefetch
-----------------

Two slots hold the estimates of the next two received samples. A slot
taken by the sample path is refilled from the next fetch position. For
received sample ``m`` of block ``j`` (``j >= 2``) the slot reads stored
position ``digitrev4(32+m)`` of area ``Y(j mod 2)`` on port A and scales
the word with the exponent of that IFFT as it arrives (see "Filter").
Blocks 0 and 1 after an init fill the slot with zero and read nothing.
An area may be read from the end of its IFFT until its last estimate has
been fetched.

Consecutive samples lie in different banks, so both slots can read in
one cycle. A slot freed just after a free engine cycle is read at the
next one, at most 17 cycles later, and holds its estimate 4 cycles after
that. The sample that needs it comes 28 cycles after the one that freed
it, so a received sample never waits. An assertion checks that every
received sample finds its estimate.

Sample path
-----------

Every sample port has a register beside it. The table gives the pipeline
of a received sample taken in cycle ``t``.

===== =====================================================================
Cycle Action
===== =====================================================================
t     ``rx_valid`` and the sample are taken into the port registers
t+1   Rate check and pairing. ``rx - est`` is formed and saturated, and
      the estimate slot is freed
t+2   The cancelled sample is registered and enters the error queue
t+3   The output registers drive ``can_valid``, ``can_i`` and ``can_q``
===== =====================================================================

A reference sample enters its queue in cycle ``t+1``. The rate check
measures the spacing from the last sample of the stream that passed it,
so a dropped sample does not shift the stream. The frame maxima of every
reference and error block, the largest ``max(|I|, |Q|)`` of its samples,
are registered one cycle after the samples enter their queues.

Block sequencer
---------------

The sequencer starts the steps of reference block ``k`` when the last
sample of the block has been written, 5 cycles after its port cycle when
the bank is free. Each step starts one cycle after the previous one
reports done. The steps and the transforms of each engine job are below.
The second transform carries the constrained frame ``W16`` through its
IFFT and then through the correction FFT.

===================== ============================ ==============================
Step                  LANES = 2                    LANES = 1
===================== ============================ ==============================
Engine job 1          FFT of x(k) into history     FFT of x(k) into history, in a
                      slot k mod 8, with the       filter-only block with the
                      correction FFT of block k-1  IFFT of W16 of block k-1
MAC pass              Filter and update            Filter and update (even k),
                                                   filter only (odd k)
Engine job 2          IFFT of Y(k) with the IFFT   IFFT of Y(k), in a filter-only
                      of W16(c), c = k mod 4       block with the correction FFT
Engine job 3          FFT of e(k), after the last  Filter-only blocks only, as
                      error sample of block k is   for LANES = 2
                      written
===================== ============================ ==============================

The job fields are set as the table below gives. Bases are word
addresses, and ``a`` is the area of ``Y`` or ``WC`` in use.

======================== ================================ ======== ===================
Transform                Source (low and high half)       Rotation Destination
======================== ================================ ======== ===================
FFT of x(k)              Reference blocks k-1 and k       2((k+1)  XWORK, rotation 0,
                                                          mod 2)   last pass to history
Correction FFT           16a and 16a+8 of WC, time order  ROT_WC   C, ROT_C
                         (``digitrev_in``), low half zero
IFFT of Y(k), of W16     16a and 16a+8, in place          ROT_Y,   Source area
                                                          ROT_WC
FFT of e(k)              Error block k as the high half,  ROT_ERR  E, ROT_E
                         low half zero
======================== ================================ ======== ===================

The input maximum of each transform is the larger of the two reference
block maxima, the error block maximum, ``y_max`` or ``wc_max`` of the
pass, or for the correction FFT ``out_max_high`` of the IFFT of ``W16``.

The sequencer keeps the exponents listed below. All are cleared by the
init.

======================= ===================================================
Exponent                Use
======================= ===================================================
Eight history slots     ``slot_exponent`` of the pass
E                       ``error_exponent`` of the pass, from the last FFT
                        of an error frame
Y0, Y1                  Scaling of the estimates of area Y(a)
W16 IFFT                Added to the correction FFT's exponent to give
                        ``bc``
======================= ===================================================

The correction is valid from the second pass that updates after an init.
``LATENCY`` counts from the port cycle of the last reference sample of a
block to two cycles after the IFFT of ``Y(k)`` reports done, when its
last write has landed. It saturates at 511. ``BLOCKS`` steps by one at
the end of each block, when the last engine job of the block reports
done, after the block's pass. It is a plain 16-bit count that wraps from
65,535 to 0, and the init clears it.

Init and stop
-------------

After the core reset and after ``run`` rises, the sequencer waits until
no engine job and no pass is in flight and then starts the init. The
working banks clear their macros in 128 cycles on both ports, and the
pass clears its own. The init also empties the queues and the prefetch
slots and clears the block counter, the pairing, the exponents and the
maxima. Samples are taken again once both have reported done: 133
``clk_core`` cycles after the release of ``rst_n``, or 135 after the
``clk_ring`` edge that samples byte 5 of the write that sets RUN, once any
job in flight has ended (a cycle more where a synchronizer's first stage
is late). A start during an init is served by that init.

When ``run`` falls the core takes no further sample from that cycle on,
and the sequencer returns to idle at the next edge. A clear of RUN stops
``BLOCKS`` at once, so the block in flight is not counted. A pass in
flight runs to its end and loads ``PEAK``. A job in flight runs to its
end, and the next init waits for it.

Two-lane derivative
-------------------

The derivative ``triangulum_two_lane`` is this design with ``LANES = 2``.
Its lanes stand at the two ends of the die beside their coefficient
macros, about 3 mm apart, so every register that both lanes read in the
same cycle has a copy beside each lane. A copy is loaded in the same cycle
from the same source and adds no stage. The copies are listed below by
instance name under ``u_core/u_pass``, with ``L`` the lane.

============================================ ==============================
Registers                                    Content
============================================ ==============================
``lane_error_i[L]``, ``lane_error_q[L]``     E of the bin
``lane_correction_i[L]``,                    Scaled correction
``lane_correction_q[L]``
``u_normalizer/lane_step_log[L]``            Step exponent
``lane_error_exponent[L]``, ``lane_mu[L]``,  Pass settings
``lane_update_enable[L]``
``lane_correction[L]``                       Correction select of stage 6
============================================ ==============================

Each lane's filter term and updated word is registered once more on the
central side (``central_term_i[L]``, ``central_term_q[L]`` and
``central_update_word[L]``) before the lanes meet in the filter sum, the
stability monitor and the rounding of ``W16``. The write-back to the
coefficient macros takes the lane's own register, so its latency stays at
9 cycles. Every later step of the pass moves by one cycle, and ``P`` is
still taken at its old time and held until the write. The history read
data is registered beside each macro (``u_history/read_data``) and again at
each lane (``lane_x_word[L]`` and ``lane_xg_word[L]``).

The low byte of ``ID`` is the lane count, so the derivative reads
0x54524902.

Memories
========

All ten macros are IHP macros behind wrappers, with ``A_DLY`` and
``B_DLY`` tied to 1 and the BIST ports tied inactive.

===== =================================== ===== ==========================
Name  Macro                               Count Contents
===== =================================== ===== ==========================
WB0-3 RM_IHPSG13_2P_256x32_c2_bm_bist     4     Transform frames, sample
                                                frames, E, C, P, Y and the
                                                estimate
HB0-1 RM_IHPSG13_2P_256x32_c2_bm_bist     2     Reference spectra, eight
                                                slots of 64 bins
CB0-3 RM_IHPSG13_1P_64x64_c2_bm_bist      4     W(p), bits 63:48 zero
===== =================================== ===== ==========================

Working banks
-------------

A working bank holds 16 areas of 16 words. Frame position ``n`` (0..63) of
a frame in area ``a`` with rotation ``r`` lies in bank
``(digitsum4(n) + r) mod 4`` at word ``16a + n/4`` (integer division).
The four values of one butterfly differ in one base-4 digit, so they lie
in four different banks. Each area has a rotation fixed for each use, and
sample half-frames alternate their rotation by 2 from block to block so
that two consecutive reference blocks form one frame.

The areas are below. Each transform frame takes one area. A sample
half-frame of 32 positions takes 8 words in each bank.

============== ============ ======== =====================================
Frame          Words        Rotation Use
============== ============ ======== =====================================
XWORK          0-15         0        FFT of x(k); last pass to history
C              16-31        1        Correction spectrum
E              32-47        0        Error spectrum E(k)
P              48-63        2        Smoothed power, bin f at position f
Y0, Y1         64-95        0        Y(k) and the estimate, by k mod 2
WC0, WC1       96-127       1        W16(c) and its IFFT, by k mod 2
Reference      128-151      block    Reference block j at 128 + 8 (j mod 3)
Error          152-167      0        Error block j at 152 + 8 (j mod 2)
============== ============ ======== =====================================

Reference sample ``m`` of block ``j`` lies in bank
``(digitsum4(m) + 2 (j mod 2)) mod 4`` at word ``128 + 8 (j mod 3) + m/4``.
The frame of ``x(k)`` then has rotation ``2 ((k+1) mod 2)``. Error sample
``m`` of received block ``j`` lies in bank ``(digitsum4(m) + 2) mod 4`` at
word ``152 + 8 (j mod 2) + m/4``, as the upper half of a frame of rotation
0. ``Y``, ``W16`` and ``P`` are written at position ``f`` (natural
order), and ``E``, ``C`` and the IFFT outputs lie at digit-reversed
positions. In a pass cycle that reads ``E(f)``, ``C(f)`` and ``P(f)``, the
rotations 0, 1 and 2 put the three reads in three banks, and the writes of
``Y(f)``, ``W16(f)`` and ``P(f)`` likewise.

Sample traffic (reference and error writes on port B, estimate reads on
port A) uses any bank port that the engine or the pass leaves free in a
cycle. The engine leaves every bank free for one cycle in every 17, and
the pass for at least one cycle in every 2. Reference and error writes
wait in queues of four entries.

History banks
-------------

Bin position ``n`` of slot ``s`` (0..7) is unit ``u = (s + n) mod 4``,
macro ``HB(u/2)``, word ``32s + 2(n/4) + (u mod 2)``. The four reads of a
pass cycle use slots ``k-p`` and ``k-3-p`` of two lanes, which differ
modulo 4, and the four writes of the last FFT pass go to four consecutive
positions of one slot, so both use four different units. Unit ``u`` is
accessed on port A when ``u`` is even and on port B when it is odd. With
one lane, a cycle of a filter-only pass reads slots ``k-p`` and
``k-p-1`` for the partition pairs (0, 1) and (2, 3), whose units differ
by one.

Coefficient banks
-----------------

``CB(p)`` holds ``W(p)``, bin ``f`` at word ``f``. Lane 0 serves
partitions 0 and 1 and lane 1 partitions 2 and 3, each alternating
between its two partitions every cycle. Each macro is read in one cycle
parity and written back in the other, so the lane's write-back latency is
odd. In a filter-only pass with one lane, CB0 and CB1 are read in even
cycles and CB2 and CB3 in odd ones, and nothing is written.

Init
----

After the core reset and after every start (``CTRL.RUN`` from 0 to 1) an
init clears all ten macros: 128 cycles on the two ports of each two-port
macro and 64 cycles on each coefficient macro. The init also clears the
exponents, the power, the block counter and the estimate state. The block
takes no sample until the init has ended.

Clocks, modes and resets
========================

Clocks
------

The clocks are below. ``clk_core`` is the only core tree.

=========== =================================== ========= ==============
Clock       Source                              Period    Use
=========== =================================== ========= ==============
clk_w       port                                7.142 ns  Mode W source
clk_n       port, asynchronous to clk_w         9.523 ns  Mode N source
scan_clk    port                                40 ns     Shift mode
clk_core    glitch-free mux output              selected  Core, macros
clk_ring    port, asynchronous to all others    40 ns     Ring segment
=========== =================================== ========= ==============

The selected source clock may stop and start again outside a handover,
and the core then goes on where it stopped. An access in flight when it
stops is answered NOT_READY and can still be performed when the clock
runs again.

Glitch-free clock mux
---------------------

Each side of the mux has a clock gate on its source and a two-stage
synchronizer on its own clock that turns its gate on only after the
other side has reported off. The gated clocks are combined by inverting
stages, and a test mux selects ``scan_clk`` when ``scan_mode`` is 1. The
select is ``CTRL.MODE``. Both source clocks must run during a handover.
The handover ends within 6 cycles of the slower clock.

Clock mux structure
-------------------

Each side has a two-stage synchronizer on its own clock and a kit clock
gate (``sg13g2_lgcp_1``) on its source. The output of the second stage
is the side's state. It enables the gate and is reported to the other
side. Side W asks to be on when the select is W and side N is off, and
side N asks when the select is N and side W is off. The gated clocks are
inverted, combined in a NAND and passed through the test mux, so every
edge passes two inverting stages before the mux.

The synchronizers run on the rising edge. A state then changes just
after a rising edge, while the gate's latch is closed, and the latch
takes it at the next falling edge, so a gate opens and closes only while
its clock is low. The enable is timed as an ordinary clock-gate enable
with a full cycle.

The cells below carry fixed instance names inside ``u_clock_mux``, which
the constraints use.

=================== =============== ========================================
Instance            Cell            Use
=================== =============== ========================================
u_sync_w, u_sync_n  sync_2ff        State of side W and side N
u_gate_w/u_cell     sg13g2_lgcp_1   Gate of ``clk_w``; case analysis on GATE
u_gate_n/u_cell     sg13g2_lgcp_1   Gate of ``clk_n``; case analysis on GATE
u_inv_w, u_inv_n    sg13g2_inv_16   Inverted gated clocks
u_nand              sg13g2_nand2_2  Combiner
u_clk_out           sg13g2_mux2_2   Test mux; ``clk_core`` is created on X
=================== =============== ========================================

In mode func_w the GATE pin of ``u_gate_w/u_cell`` is held at 1 and that
of ``u_gate_n/u_cell`` at 0, and the reverse in mode func_n. The large
inverters load the gates so that the rise and fall delays through the mux
differ by at most 19 ps at the three corners, for loads of 5 to 50 fF.

A MODE write takes effect on a ``clk_core`` edge, which is an edge of the
old clock. The old side therefore takes the new select at its next edge
and turns off at the second, and its gate closes in the following low
phase. The new side sees the old one off at its next edge, or one edge
later if the first stage resolves late. It turns on one edge after that,
and its first pulse starts at the edge after. With ``Tw`` = 7.142 ns and
``Tn`` = 9.523 ns the handover times are as follows.

=========== ================ ========= ================ ================
Handover    Worst case       Time      Cycles of clk_n  Unit test, RTL
=========== ================ ========= ================ ================
W to N      2 Tw + 4 Tn      52.4 ns   5.5              42.3 ns
N to W      2 Tn + 4 Tw      47.6 ns   5.0              40.4 ns
=========== ================ ========= ================ ================

The new side cannot start earlier than two of its own cycles after the
old side has turned off, while the old gate closes half a cycle after.
``clk_core`` thus stays low for at least 2 Tn - Tw/2 = 15.5 ns from W to N
and 2 Tw - Tn/2 = 9.5 ns from N to W, and every phase of ``clk_core`` is
a whole phase of a source clock, at least 3.571 ns.

``STATUS.CLOCK`` is the state of side N, and ``STATUS.SWITCHING`` is set
while both sides report the same state or side N differs from MODE. Both
states are synchronized into the core domain. The core tells the ring
segment it is ready only while SWITCHING is 0. The old side still
delivers two ``clk_core`` edges after a MODE write, so the ready flag
falls before the clock stops, and every access during the handover is
answered NOT_READY. MODE therefore cannot change again before a handover
has ended, which the handshake between the sides relies on.

While ``rst_n`` is low the select seen by the mux is W. Side N turns off
at once through its reset synchronizer, side W turns on through the
normal handshake, and ``clk_core`` runs on ``clk_w`` within four of its
cycles (29 ns). Side W has no reset, because turning it on asynchronously
could overlap the last pulse of side N. In shift mode the test mux selects
``scan_clk`` and the reset synchronizers pass ``rst_n`` and ``ring_rst_n``
straight through.

Clock budgets
-------------

The clock trees must meet the limits below in both functional modes.
Insertion counts from the ``clk_w`` or ``clk_n`` pin through the mux to a
sink, and skew is the spread of the arrivals over every sink of one tree,
the clock pins of the macros included.

=============================== ========
Limit                           Value
=============================== ========
Insertion of ``clk_core``       3.0 ns
Skew of ``clk_core``            0.6 ns
Skew of ``clk_ring``            0.8 ns
Shortest phase of ``clk_core``  3.5 ns
=============================== ========

The insertion is divided as below. The budgets are slow-corner delays, so
they hold at the other corners too. At the slow corner a
``sg13g2_buf_16`` that drives 0.2 pF from a 0.1 ns input slew takes
0.19 ns.

================= ====== ====================================================
Part              Budget Derivation
================= ====== ====================================================
Pin to mux output 0.8 ns Four cells in series (clock gate, inverter, NAND and
                         test mux) at about 0.2 ns each
Trunk             1.1 ns From the mux at the north centre to a far corner of
                         the core is 1.82 + 0.90 = 2.7 mm, covered by five or
                         six buffer stages about 0.5 mm apart
Leaf levels       1.1 ns About 6,550 clock pins at eight a leaf buffer need
                         820 leaf buffers. Two levels of fanout 8 above them
                         start from 820 / 64 = 13 trunk taps, so three levels
                         at about 0.35 ns each with their wires
Total             3.0 ns
================= ====== ====================================================

In mode W the high phase of ``clk_w`` is 7.142 / 2 = 3.571 ns at the pin,
taking a 50% duty cycle there, so the mux and the tree together may shorten
a phase of ``clk_core`` by 71 ps at most. The mux is given 20 ps, which its
rise and fall delays meet with 19 ps, and the tree 40 ps, which is why it
is built from ``sg13g2_buf_8`` and ``sg13g2_buf_16`` alone, whose rise and
fall delays are close. The remaining 11 ps are the margin of the budget.
In mode N a phase lasts 9.523 / 2 = 4.762 ns and needs no budget. The
constraints of mode W check the 3.5 ns at every sink, and the handover
simulation checks it at the mux output and at a leaf through handovers at
16 or more phase offsets between ``clk_w`` and ``clk_n``.

Behind a clock gate of the core the phase also passes the gate's latch
and the buffer beside the gate. The table below gives where the high
phase loses width on the way to the gated register with the shortest
high phase in the low-power layout of release 1.4 (``make
lp-pulse-budget`` on the layout of run 23, read on the extraction of its
routed-timing stage as in run 24). The register is ``out_sum[47]`` of the
butterfly at the slow corner and ``out_sum[44]`` at the fast corner, both
behind the gate of the engine's fifth stage.

=============================== ========= ========= ==========================
Part                            Slow, ps  Fast, ps  Cells
=============================== ========= ========= ==========================
Clock mux                       -11.3     -5.5      Gate, inverter and NAND,
                                                    test mux
Trunk to the core's gate        0.0       +5.8      Five sg13g2_buf_16 and
                                                    sg13g2_buf_8
Core clock gate                 -24.6     -11.0     sg13g2_lgcp_1
Buffer beside the gate          -5.1      -1.7      sg13g2_buf_2
Leaf levels below the buffer    -8.2      +1.3      Three sg13g2_buf_16
Total                           -49.2     -11.1     3.522 ns and 3.560 ns high
=============================== ========= ========= ==========================

Of the 71 ps that the limit allows, a gated leaf thus uses 49 ps at the
slow corner, 30 ps of it in the gate and its buffer, which the budget of
the ungated tree above did not foresee. A later layout with gates keeps
20 ps of margin only if the gate drives a small load and the levels below
its buffer lose no more than about 10 ps. The handover bench times the
high phase at every gated register and simulates the shortest at each
corner. On the layout of run 23 it gives 3.516 ns at the slow corner and
3.559 ns at the fast corner.

Modes
-----

============ =========== ========= ========== ===========================
Mode         clk_core    scan_mode scan_en    Use
============ =========== ========= ========== ===========================
func_w       clk_w       0         0          8 MHz channels
func_n       clk_n       0         0          6 MHz channels
shift        scan_clk    1         1          Scan shift
============ =========== ========= ========== ===========================

Mode change
-----------

A mode change is: write ``CTRL.RUN = 0``, write ``CTRL.MODE``, read
``STATUS`` until ``STATUS.CLOCK`` equals the new mode and
``STATUS.SWITCHING`` is 0, write ``CTRL.RUN = 1``, which starts the init.
A write of ``CTRL.MODE`` while ``CTRL.RUN`` is 1 is refused: the whole
write has no effect, the ring response is REFUSED and
``STATUS.MODE_REFUSED`` is set.

Resets
------

=========== ======== ============================================== =========
Reset       Active   What it resets                                 Minimum
=========== ======== ============================================== =========
rst_n       low      Core domain, settings, clock mux (MODE to W)   200 ns
ring_rst_n  low      Ring transport only                            200 ns
=========== ======== ============================================== =========

Both are asserted asynchronously and released through a synchronizer in
each clock domain that they reset. ``rst_n`` sets ``gain_alarm``
asynchronously. ``ring_rst_n`` changes neither the clock nor the core:
the registers that hold the address and data of a ring access are not
reset by it, so that a core that has accepted an access captures stable
values. After ``ring_rst_n`` the segment starts no access until the core
has dropped its acknowledge. A packet whose first byte arrives in the
first two ``clk_ring`` cycles after ``ring_rst_n`` rises can be lost,
frame included, for every node. Later packets are forwarded and served. A
packet that starts after ``rst_n`` rises is served.

Reset lengths
-------------

Every flop takes its reset asynchronously, so no flop needs more than the
cells' minimum pulse width. The minimum lengths are set by the far side
of each crossing, which must see the reset before it ends, so that the
state after a reset does not depend on its length. The times below count
one extra cycle of each receiving clock for a late first stage, and take
``clk_core`` at its slower period (9.523 ns).

=========== ======================================================= =======
Reset       Seen before the release                                 Time
=========== ======================================================= =======
rst_n       Ring segment sees the core not ready (3 ``clk_ring``    120 ns
            cycles)
ring_rst_n  Core sees the request withdrawn and drops its           38 ns
            acknowledge (4 ``clk_core`` cycles)
ring_rst_n  Segment's synchronizer shows the acknowledge low (3     120 ns
            ``clk_ring`` cycles)
=========== ======================================================= =======

The longest chain is 158 ns, for ``ring_rst_n``. The minimum of 200 ns,
five ``clk_ring`` cycles, covers it with one ring cycle to spare and
covers ``rst_n`` too. A shorter reset leaves no access half done, because
the segment issues no request while its synchronized acknowledge is high
and the core takes no request after a reset before it has seen the
request low. Only the first access after such a reset can be answered
NOT_READY.

Gain alarm
----------

``gain_alarm`` is high while nothing is cancelled or the loop is at risk:

* from ``rst_n`` low until ``ALARM_HOLD`` blocks with valid estimates have
  passed after the init,
* from the cycle in which ``CTRL.RUN`` is cleared, through the handover
  and the next init, until ``ALARM_HOLD`` blocks with valid estimates have
  passed,
* while ``PEAK >= MARGIN`` at the end of the last pass.

A block has a valid estimate when its received samples were cancelled
with a computed estimate, that is from received block 2 after the init.
A block counts when its last received sample is cancelled, so
``ALARM_HOLD`` = 0 ends the term with the init. The count of such blocks
is compared with the current value of ``ALARM_HOLD``, so raising
``ALARM_HOLD`` after the release raises the alarm again until the count
reaches the new value. ``MARGIN`` is compared with ``PEAK`` only at the
end of each pass, so a ``MARGIN`` write takes effect at the next pass
end.

Interfaces
==========

Ports
-----

================== ===== ========================================= ==========
Port               Dir   Function                                  Edge
================== ===== ========================================= ==========
clk_w              in    Mode W clock, 140 MHz                     North
clk_n              in    Mode N clock, 105 MHz                     North
scan_clk           in    Scan clock, 25 MHz                        North
rst_n              in    Core reset, active low                    North
rx_valid           in    Received sample valid                     North
rx_i[15:0]         in    Received sample I                         North
rx_q[15:0]         in    Received sample Q                         North
ref_valid          in    Reference sample valid                    South
ref_i[15:0]        in    Reference sample I                        South
ref_q[15:0]        in    Reference sample Q                        South
can_valid          out   Cancelled sample valid                    South
can_i[15:0]        out   Cancelled sample I                        South
can_q[15:0]        out   Cancelled sample Q                        South
gain_alarm         out   Reduce gain                               South
clk_ring           in    Ring clock, 25 MHz                        West
ring_rst_n         in    Ring reset, active low                    West
ring_in_data[7:0]  in    Ring bytes in                             West
ring_in_frame      in    First byte of a ring packet               West
ring_out_data[7:0] out   Ring bytes out                            East
ring_out_frame     out   First byte of a ring packet               East
scan_mode          in    Test mode                                 West
scan_en            in    Scan shift enable                         West
scan_in[7:0]       in    Scan chain inputs                         West
scan_out[7:0]      out   Scan chain outputs                        East
================== ===== ========================================= ==========

Timing budgets
--------------

The port budgets below are the statement of work's shares of each
period. Where the share and the rounded figure differ, the stricter value
is the budget. Every budget counts from the mean arrival of the port's
clock at the port registers, so the clock tree of the block is part of
the budget, and the minimum delay of every port is 0.

=================== ======= =============== ============ ============
Ports               Edge    Budget          Mode W       Mode N
=================== ======= =============== ============ ============
rx_*                North   Input, 45%      3.214 ns     4.3 ns
ref_*               South   Input, 50%      3.6 ns       4.8 ns
can_*, gain_alarm   South   Output, 40%     2.9 ns       3.81 ns
ring_in_*           West    Input           16.0 ns      16.0 ns
ring_out_*          East    Output          18.0 ns      18.0 ns
=================== ======= =============== ============ ============

Timing is closed with the margins below, in modes W, N and shift on one
layout, at the slow corner (1.08 V, 125 C) for setup and hold and at the
fast corner (1.32 V, -40 C) for hold.

=========================== ================================================
Margin                      Value
=========================== ================================================
Setup uncertainty           3% of the period of each clock
Hold uncertainty            50 ps
On-chip variation           Derates of 0.95 early and 1.05 late
Received port to output     4 cycles of ``clk_core`` at most, from the
                            cycle that takes ``rx_valid`` to the cycle that
                            drives ``can_valid``
=========================== ================================================

Ring packets
------------

The ring carries one byte per ``clk_ring`` cycle. ``ring_in_frame`` is
high on the first byte of each packet. A packet is 17 bytes long.

====== ==================================================================
Byte   Content
====== ==================================================================
0      Header: bits 7:6 operation (01 read, 10 write), bits 5:0 node
1      Register address
2-5    Write data, bits 31:24 first
6-11   Gap, forwarded unchanged
12     Status, written by the addressed node
13-16  Read data, bits 31:24 first, written by the addressed node
====== ==================================================================

The segment forwards every byte and the frame bit with a latency of one
``clk_ring`` cycle. For a packet whose node field equals the segment's
node number (``RING_NODE``, 1) and whose operation is read or write, it
performs the access and replaces bytes 12 to 16. Other packets pass
unchanged.

======== ============ ===================================================
Status   Name         Meaning
======== ============ ===================================================
0x00     NONE         No node took the packet
0x01     OK           Done; read data valid
0x02     NOT_READY    Core in reset, stopped clock or handover; no
                      effect, except as Clocks gives for a stopped clock
0x03     REFUSED      MODE write while RUN is 1; no effect
0x04     BAD_ADDRESS  No such register; no effect
======== ============ ===================================================

Registers
---------

The registers live in the core domain and are reset by ``rst_n`` alone.
They are read and written over the ring through a request and acknowledge
handshake with the address and data held stable.

======= ============ ==== ===========================================================
Address Name         Type Fields
======= ============ ==== ===========================================================
0x00    CTRL         RW   bit 0 RUN (reset 1), bit 1 MODE (0 W, 1 N; reset 0),
                          bit 2 FREEZE (reset 0)
0x01    STATUS       RO   bit 0 RUNNING, bit 1 INIT, bit 2 CLOCK (0 W, 1 N),
                          bit 3 SWITCHING, bit 4 MODE_REFUSED, bit 5 ALARM,
                          bit 6 RATE_ERROR; a write of 1 clears bits 4 and 6
0x02    MARGIN       RW   bits 15:0, reset 0x4000
0x03    ALARM_HOLD   RW   bits 7:0, blocks, reset 8
0x04    STEP         RW   bits 3:0 MU (reset 4), bits 12:8 NMIN (reset 8)
0x05    PEAK         RO   bits 15:0, reset 0
0x06    BLOCKS       RO   bits 15:0, blocks ended since the init, modulo 2^16
0x07    ID           RO   0x54524901; bits 7:0 are the lane count
0x08    LATENCY      RO   bits 8:0, cycles from the last reference sample of
                          the last block to its estimate being complete; 0
                          after a reset or an init until the first block's
                          estimate is complete
======= ============ ==== ===========================================================

Bits outside the fields read 0 and are ignored on a write, so the
reserved bits of CTRL start at bit 3.

Note that FREEZE is new in release 1.1. Release 1.0 has no field at bit 2
of CTRL, reads it as 0 and ignores a write to it. Release 1.1 adds FREEZE
by a functional change to the routed layout of release 1.0.

Ring handshake
--------------

For a packet addressed to it, the segment decides in the cycle in which
byte 5 arrives. If its synchronized ready flag from the core is high, its
synchronized acknowledge is low and no request is open, it loads the
address, the operation and the write data into holding registers and
raises the request. Otherwise it answers NOT_READY at once. The holding
registers have no reset, so ``ring_rst_n`` cannot move them under a core
that has taken the request.

The register file takes the request from its second synchronizer stage,
performs the access at the next ``clk_core`` edge, loads the status and
the read data into response registers and raises the acknowledge. It
drops the acknowledge once it sees the request low. After a reset it takes
a request only after it has seen the request low, so a request left open
across ``rst_n`` is never performed. Bytes 13 to 16 carry the register
value for a read with status OK and are zero otherwise. A write to a
read-only register other than STATUS has no effect and is answered OK.

The response registers load only when the core performs an access and
have no reset, as the holding registers change only when a request is
issued. ``rst_n`` drops the acknowledge and leaves the response as it is.
The segment's acknowledge synchronizer has no reset, so for up to two
``clk_ring`` edges after ``rst_n`` falls it can still pass on an
acknowledge that it sampled before; the segment then takes that access's
own response, which does not change while it can be taken. An access
whose acknowledge a ``clk_ring`` edge has sampled before ``rst_n`` falls
is therefore answered with its own response (a read OK with the
register's value, a write OK). Any other access is answered NOT_READY
with zero data, even one that the core performed. The reset undoes a
performed write either way. A read answered OK therefore always carries
the register's value.

The table counts ``clk_ring`` edges from the edge that samples byte 5 and
raises the request. Byte 12 is chosen at edge 7, from the acknowledge
seen up to edge 6.

============================================ ============= =============
Step                                         Mode W        Mode N
============================================ ============= =============
Request seen by the core, first stage late   21.4 ns       28.6 ns
Acknowledge raised                           28.6 ns       38.1 ns
Acknowledge seen by the segment              edge 2 to 4   edge 2 to 4
============================================ ============= =============

The core's part takes at most four ``clk_core`` cycles, which is under
one ring cycle in both modes. The segment's first stage therefore takes
the acknowledge at edge 1, or at edge 2 when the clock tree delay pushes
it past edge 1, and a late first stage adds one more edge. Byte 12 thus
leaves at least two ring cycles to spare. The unit test measured edge 2
in both modes. If no acknowledge has been seen by edge 6, the segment
answers NOT_READY and withdraws the request. With both clocks running
this happens only when ``rst_n`` cut the access. The segment drops the
request at edge 3 and sees the acknowledge low again by edge 7 at the
latest, well before byte 5 of the next packet at edge 17.

A MODE write is acknowledged before the old clock stops. That
acknowledge stays high until the new clock runs, so no request starts
during the handover.

Floorplan
=========

Outline
-------

The outline is a 4:1 strip derived from the first synthesis of the RTL at
the 7.142 ns clock. The two lane counts synthesize as below.

================================ ================ ================
Figure                           LANES = 2        LANES = 1
================================ ================ ================
Cells                            70,326           59,619
Registers                        7,248            6,350
Standard-cell area               958,891 um2      814,874 um2
Macro area                       779,556 um2      779,556 um2
================================ ================ ================

Utilization is counted as the sign-off placement figure counts it: the
area of the cells at the start of placement, with the scan flops swapped
in, plus the macro footprints, over the core. The outline was derived from
the retimed one-lane netlist of run 4 as below.

=============================== =========================================
Step                            Area
=============================== =========================================
Synthesized standard cells      827,196 um2
Scan swap                       94,891 um2 (about 14.5 um2 a flop, from
                                48.99 um2 of ``sg13g2_dfrbpq_1`` to 63.50
                                um2 of ``sg13g2_sdfrbpq_1``)
Cells at the start of placement 922,087 um2
Macros                          6 x 702.83 x 136.97 + 4 x 784.48 x 64.36
                                = 779,556 um2
Core at 52%                     (922,087 + 779,556) / 0.52 = 3,272,390 um2
=============================== =========================================

The core lies 9.6 um (20 sites) inside the die at the sides and 7.56 um
(two rows) at the top and bottom. A die of aspect 4 then needs a core
height ``h`` with (4 h + 4 x 15.12 - 19.2) h = 3,272,390 um2, so
h = 899.3 um, which rounds up to 238 rows of 3.78 um (899.64 um). The
width is 3,272,390 / 899.64 = 3637.44 um, exactly 7,578 sites of 0.48 um.
The outline is below.

=================== ================================================
Item                Value
=================== ================================================
Die                 3656.64 x 914.76 um (aspect 3.997)
Core                3637.44 x 899.64 um, 3,272,387 um2
Rows                238 rows of 3.78 um, 7,578 sites of 0.48 um
Utilization         52.0% at the start of placement
=================== ================================================

A netlist whose utilization leaves 50% to 54% needs a new outline by the
same derivation. The netlist frozen with run 6 had 826,744 um2 of cells
from synthesis and 921,630 um2 at the start of placement, 52.0% of this
core. Without the equal registers of the MAC pass (run 9) it has 822,697
um2 and 916,644 um2, 51.8%, and keeps the outline.

Every port meets a buffer. The registers of the sample ports (``rx_*``,
``ref_*``, ``can_*``) are held in regions 40 um deep along their edges,
so that each lies beside its pin. Each macro output whose estimated load
passes 40 fF after the clock tree gets a buffer facing its pin; extraction
at sign-off reads up to 37% above the flow's estimate and another 10% at
the slow corner, and 40 x 1.37 x 1.10 = 60 fF stays under the macros'
limit of 64 fF.

Cell count
----------

The statement of work plans about 33,000 instances besides the ten
macros. The block is close to twice that size. One lane synthesizes to
about 60,000 cells and two lanes to about 70,000, and ``LANES`` = 1, the
build nearest the planned size, is the block that is laid out. The
two-lane derivative synthesizes to 72,284 cells with its lane-local
registers (72,274 as the sign-off command counts them, of which 68,210
are logic cells, buffers and ties aside, in run 16), and is laid out as a level of its own (section Two-lane floorplan).

The table below counts the cells of the one-lane netlist of commit
c4ed077 (59,867 cells) by the scope of their instance names. It was
written by ``scripts/unit_cells.py`` from the synthesized netlist (sha256
2e7e78d69c4f). The flat netlist names only the registers and the cells
instantiated in the RTL by their hierarchy, so every other cell is counted
with the scope of the cells that it feeds, and a scope under 1% of the
cells is counted with its parent.

================================================= ========= ====== ======
Scope                                             Registers  Cells  Share
================================================= ========= ====== ======
u_alarm                                                  11    116   0.2%
u_clock_mux                                               6     16   0.0%
u_core/u_banks                                          348  4,891   8.2%
u_core/u_banks/u_error_queue                            179    649   1.1%
u_core/u_banks/u_prefetch                                90  1,659   2.8%
u_core/u_banks/u_ref_queue                              179    630   1.1%
u_core/u_engine                                         710  3,668   6.1%
u_core/u_engine/g_twiddle[1].u_multiplier               122  3,602   6.0%
u_core/u_engine/g_twiddle[2].u_multiplier               122  3,629   6.1%
u_core/u_engine/g_twiddle[3].u_multiplier               122  3,612   6.0%
u_core/u_engine/u_butterfly                             299  4,567   7.6%
u_core/u_pass                                           979  5,346   8.9%
u_core/u_pass/u_coef                                    416    783   1.3%
u_core/u_pass/u_history                                 294    603   1.0%
u_core/u_pass/u_lane0                                   722  4,010   6.7%
u_core/u_pass/u_lane0/g_paired.u_gradient_product       346  6,986  11.7%
u_core/u_pass/u_lane0/u_filter_product                  346  6,936  11.6%
u_core/u_pass/u_monitor                                 159  1,501   2.5%
u_core/u_pass/u_normalizer                              258  1,751   2.9%
u_core/u_pass/u_normalizer/u_square_i                    64    949   1.6%
u_core/u_pass/u_normalizer/u_square_q                    64    958   1.6%
u_core/u_samples                                        294  1,576   2.6%
u_core/u_sequencer                                      147    658   1.1%
u_registers                                              81    349   0.6%
u_reset_core                                              2      2   0.0%
u_reset_ring                                              2      2   0.0%
u_ring                                                  104    410   0.7%
(top level)                                               0      8   0.0%
Total                                                 6,466 59,867 100.0%
================================================= ========= ====== ======

The multipliers hold 26,672 cells, 44.6% of the block. The engine's three
complex twiddle multipliers (``g_twiddle[1]`` to ``g_twiddle[3]``), each
of three 16-bit multipliers, take 10,843 cells. The lane's two complex
products (``u_filter_product`` and ``g_paired.u_gradient_product``), each
of four 16 x 24 bit Booth multipliers, take 13,922, and the normalizer's
two squares 1,907. The kit has no full-adder cell, so every adder of a
partial-product tree is built from several gates, and one 16 x 24 bit
multiplier comes to about 1,740 cells. The registers add 6,466 cells, so
the multipliers and registers of one lane alone pass the planned size. A
second lane brings eight more multipliers, and in the first synthesis (the
table of the outline) two lanes came to 10,707 cells more than one.

Macro rows
----------

The macros line the long edges with their pins facing the core, as in the
table below. Positions are the lower left corners in um. Macros of one row
stand 20.16 um apart, two keep-outs.

===== =================== =========== ============================================
Name  Position            Orientation Place
===== =================== =========== ============================================
WB0   342.24, 767.34      R0          North edge, pins south
WB1   1065.12, 767.34     R0          North edge, west of the pin gap
WB2   1887.84, 767.34     R0          North edge, east of the pin gap
WB3   2610.72, 767.34     R0          North edge
CB0   9.60, 7.56          MX          South edge, outer tier, pins north
HB0   814.08, 7.56        MX          South edge, outer tier, west of the pin gap
HB1   2138.88, 7.56       MX          South edge, outer tier, east of the pin gap
CB2   2862.24, 7.56       MX          South edge, outer tier
CB1   9.60, 113.40        MX          Inner tier over CB0
CB3   2862.24, 113.40     MX          Inner tier over CB2
===== =================== =========== ============================================

The north row is centred, with a pin gap between WB1 and WB2 under which
the engine sits. The channel between each coefficient macro of the outer
tier and the one above it holds the capture and write registers of the
outer macro, whose pins face it.

The gaps that the floorplan settings leave are derived below. A two-port
macro measures 702.83 x 136.97 um and a coefficient macro 784.48 x 64.36
um, and every position is rounded down to the grid of sites (0.48 um) and
rows (3.78 um) from the core origin.

=================== ================================================= ==========
Gap                 Derivation                                        Result
=================== ================================================= ==========
North row, west     (3637.44 - 4 x 702.83 - 2 x 20.16 - 120.0) / 2 =  332.64 um
                    332.90, rounded to sites
North row, east     3647.04 - 2610.72 - 702.83                        333.49 um
North pin gap       1887.84 - 1065.12 - 702.83, from the setting of   119.89 um
                    120 um
North row, top      899.64 - 136.97 = 762.67, rounded down to 201     2.89 um
                    rows (759.78)
South pin gap       2138.88 - 814.08 - 702.83                         621.97 um
Coefficient channel 64.36 + 40.0 + 3.78 = 108.14 above the core edge, 41.48 um
                    rounded down to 28 rows (105.84), less 64.36
Central rows        (767.34 - 10) - (113.40 + 64.36 + 10)             569.58 um
=================== ================================================= ==========

Of the coefficient channel, 21.48 um lie outside the keep-outs and hold
five rows. The central rows, 150 of them, run the full width of the core
between the keep-outs of the inner tier and of the north row.

Every macro has a keep-out of 10 um on each side: the rows under it are cut
and a placement blockage covers it. No standard cell stands in a keep-out
once the placement is legal.

Pins
----

The pins are grouped by interface and edge as below. They are spread evenly
over their stretch of edge in the order given, on Metal2 on the north and
south edges and on Metal3 on the west and east edges.

====== ============================= =========================================================
Edge   Stretch                       Ports, in order
====== ============================= =========================================================
North  1778.0 to 1877.8 um, WB1-WB2  rx_i, rx_valid, clk_w, clk_n, scan_clk, rst_n, rx_q
South  1526.9 to 2128.9 um, HB0-HB1  ref_i, ref_q, ref_valid, gain_alarm, can_valid, can_i,
                                     can_q
West   187.8 to 897.2 um             scan_in[0:3], scan_mode, scan_en, ring_rst_n, clk_ring,
                                     ring_in_frame, ring_in_data, scan_in[4:7]
East   187.8 to 897.2 um             scan_out[0:3], ring_out_frame, ring_out_data,
                                     scan_out[4:7]
====== ============================= =========================================================

Power grid and routing layers
-----------------------------

The power grid is built from the straps below. TopMetal2 is left to the
chip grid. Metal5 carries straps only over the macros, because in the rows
it would sit on the via stacks that join the Metal1 rails to TopMetal1.

============ =========== ========= ============= ================================
Layer        Direction   Width     Pitch         Use
============ =========== ========= ============= ================================
Metal1       horizontal  0.44 um   3.78 um       Rails under the rows
Metal5       horizontal  2.0 um    37.8 um a net Over each macro, across its
                                                 Metal4 pins VDD!, VDDARRAY! and
                                                 VSS!; the first VDD strap
                                                 2.78 um above the lower edge
TopMetal1    vertical    2.2 um    75.6 um a net Across the strip; supply pins
                                                 of the block
============ =========== ========= ============= ================================

VDDARRAY! covers only the lowest 18.9 um of a flipped coefficient macro, so
the offset of the Metal5 straps is chosen to cross it. Signals route on
Metal2 to TopMetal1. The tracks of Metal1 to Metal5 follow the cell grid,
with a pitch of 0.48 um across and 0.42 um along the rows.

Supply drop
-----------

The static drop may take 3% of the 1.2 V supply on each rail, counted from
the chip's supply to the cells. The block and the chip grid share this
limit, because their drops add. The block is given 1%, from its TopMetal1
straps to the cells, and the chip grid 2%, from its supply to the straps
of the block. Sign-off measures the part of the block with the straps held
at the supply.

The calculation below bounds the current that the share of the block
allows. Each Metal1 rail meets a TopMetal1 strap of its net every 75.6 um
through a via stack (Via1 to Via4 and TopVia1), and each stack carries the
current of half a piece of rail on either side. A piece with its load
spread evenly drops I R / 8 at its middle.

==================== ============================================ ==========
Quantity             Derivation                                   Value
==================== ============================================ ==========
Limit of a rail      3% of 1.2 V                                  36 mV
Share of the block   1% of 1.2 V                                  12 mV
Share of the chip    2% of 1.2 V                                  24 mV
Piece of rail        75.6 / 0.44 x 0.135 ohm                      23.2 ohm
Via stack            4 x 20 + 4 ohm with single cuts              84 ohm
Current of a piece   12 mV / (84 + 23.2 / 8) ohm                  0.14 mA
Pieces of a net      120 rails of 48 pieces                       5,760
Current of the block 5,760 x 0.14 mA, spread evenly               0.8 A
==================== ============================================ ==========

Spread evenly, the block could draw about 1 W within its share, which
leaves a wide margin for local peaks such as those of the clock buffers.

Scan chains
-----------

Every flop of ``clk_core`` and ``clk_ring`` is a scan flop, except those
below, which keep their plain cells.

* The registers of the clock mux, which run on ``clk_w`` and ``clk_n``.
  Shifting them would switch the core clock.
* The first stage of each synchronizer, which must take nothing but the
  signal from the other domain.
* The reset synchronizers, whose output clears their domain.

The eight chains are stitched by location once the cells are placed. The
scan flops are cut into eight bands of equal count from south to north, and
chain ``i`` takes band ``i`` from ``scan_in[i]`` on the west edge to
``scan_out[i]`` on the east edge. In each band the ``clk_ring`` flops come
first and the ``clk_core`` flops follow, each from west to east. A chain
that passes from ``clk_ring`` to ``clk_core`` does so through one lockup
latch (sg13g2_dllrq_1, RESET_B tied high) open while ``clk_ring`` is low.
``scan_en`` reaches the scan enable pins through a buffer tree with at most
eight loads on each net. The first placement gives the figures below.

=============================== ===========================
Figure                          Value
=============================== ===========================
Scan flops                      7,233
Plain flops                     15
Chains                          8, of 904 or 905 flops
Lockup latches                  2
scan_en tree                    1,170 buffers in 4 levels
=============================== ===========================

Two-lane floorplan
------------------

The derivative ``triangulum_two_lane`` keeps the macro rows, pins, power
grid and scan of the block on an outline derived in the same way from its
first synthesis (72,009 cells, 7,279 registers, 976,415 um2 of standard
cells, before its lane-local registers).

=============================== =========================================
Step                            Area
=============================== =========================================
Synthesized standard cells      976,415 um2
Scan swap                       105,802 um2 (7,264 flops, 14.57 um2 a flop)
Cells at the start of placement 1,082,217 um2
Core at 52%                     (1,082,217 + 779,556) / 0.52 = 3,580,333 um2
=============================== =========================================

With the same margins, (4 h + 41.28) h = 3,580,333 um2 gives h = 940.9 um,
which rounds up to 249 rows (941.22 um), and a width of
3,580,333 / 941.22 = 3803.93 um, which rounds to 7,925 sites (3804.00 um).
The die is then 3823.20 x 956.34 um (aspect 3.998, 3,656,279 um2), under
the derivative's goal of 3,720,000 um2. The netlist with the lane-local
registers (72,284 cells, 7,611 registers) starts placement at 52.6%,
within 50% to 54%, so it keeps the outline.

Each lane stands over the coefficient stack that it reads and writes, lane
0 (``u_lane0``) over CB0 and CB1 at the west end and lane 1 (``u_lane1``)
over CB2 and CB3 at the east end. The engine stands under the north pin
gap, and the normalizer and the monitor between the lanes. Without
regions the placer put both lanes at the west end and the engine at the
east end, and drew the capture registers of CB2 and CB3 about 2.5 mm away
from their macros, so the placement holds the units as below.

============================ ================================= ================
Unit                         Box                               Held
============================ ================================= ================
Registers of CB1, CB3        Macro width, 30 um north of the   Whole flow
                             inner tier's keep-out
Clock mux                    North pin gap, 20 um under the    Whole flow
                             north row's keep-out
Registers of CB0, CB2        Channel under the inner tier      Placement stage
Lane 0, lane 1               Stack width and 300 um towards    First placement
                             the centre, central rows
Engine                       1000 um centred on the pin gap    First placement
============================ ================================= ================

A region is closed to every cell outside its group, clock and repair
buffers included, so only the small boxes are held through the flow. The
channel under the inner tier holds five rows, which cannot take the 104
registers of both macros with their hold cells, so the registers of the
inner macro go north of it. The channel is let go before the clock tree,
because held further it is closed to the hold cells of its own registers,
whose nets then overflowed its west end (571 nets for 566 tracks). A
lane's box takes its registers, its operand registers and selects, its
copies of the error and step registers, and every cell whose loads all
lie in the lane. With a reach of 200 um, 7.1% of lane 1's registers stood
up to 100 um past its box after the second placement, so the boxes reach
300 um. The clock mux is held under the pin gap, since left free it fell
at an end of the strip and the insertion of ``clk_core`` reached 3.01 ns.

The alternative, with both lanes side by side at the centre and the
history banks at the ends of the south row (HB0 CB0, pin gap, CB2 HB1),
was laid out with the same flow and regions on the netlist with the
lane-local registers, and compared with the lanes at their stacks. The
table gives the figures of both at the slow corner, from placement to
the flow's routed timing.

==================================== =============== ===============
Figure                               Lanes at stacks Lanes at centre
==================================== =============== ===============
Placed func_w WNS / TNS              -0.13 / -1.10   -0.06 / -0.06
Placed func_n WNS                    +1.66           +1.42
Legalized HPWL                       4.39 m          5.19 m
Routed wire                          4.73 m          5.59 m
Global route overflow                0               0
``clk_core`` insertion, func_w       1.67 to 1.97    1.71 to 1.99
``clk_core`` skew, func_w            0.30            0.28
Routed func_w WNS (flow)             +0.53           +0.26
==================================== =============== ===============

Slacks and insertions are in ns, and both runs used lane boxes of 200 um.

The lanes at their stacks are kept. Both placements are within 5% of the
period before the tree, and the centre was 0.07 ns better there, but the
lanes at their stacks need 15% less wire and routed with 0.27 ns more
setup slack, for the same tree. At the centre each lane is 1.5 to 1.9 mm
from the history bank at its end of the row, which both lanes read in
every cycle, and from the engine's neighbours under the pin gap, which
the lanes now share with the coefficient stacks. A first comparison on
the netlist without the lane-local registers had favoured the centre with
the clock mux free (+0.01 against -0.14 ns) and the stacks with it held
(-0.17 against -1.40 ns).

Spare cells
-----------

From release 1.3 the two-lane derivative carries spare cells, so that a
change after hand-off needs new wiring on the metal layers alone. The
spares stand in islands, each a small group of cells on two to six
adjacent rows, placed with the design after the first placement and
fixed there, so the rest of the placement flows round them. This layout,
the base, is signed off under the derivative's configuration before any
change is made on it.

Every register must lie within about 150 um of an island. A lattice of
200 um in x and 190 um in y over the core, starting half a pitch inside
its lower left corner, puts every point within 138 um of a lattice point
(141 um in the last columns at the east edge). A lattice point whose
island would touch a forbidden area moves north or south to the nearest
free place within half a pitch, and is dropped where there is none. The
forbidden areas are the macros with their 10 um keep-outs, the channels
under the inner tiers, bands 25 um deep along the pins of each edge, and
every placement region (the sample-port registers, the registers of CB1
and CB3, the clock mux). Over the coefficient stacks no lattice point
finds a place, because the stack, its channel and the registers over the
inner tier fill the south 208 um. A row of islands at a pitch of 80 um
therefore stands along the north edge of the registers over each inner
tier, which keeps the capture registers in the channels within reach.

Control logic changes most often after hand-off, so each control unit has
a second, larger island at the centre of its cells after the first
placement: the block sequencer, the register file with the alarm, the
stability monitor, and the control of each lane (its operand selects and
its copies of the error and step registers).

The mix covers what small logic fixes use: a gating term, an enable, a
select, an inversion, and a counter bit (flop, XOR and an AND). Each
lattice and stack island holds the cells below. A control island holds
twice as many gates, four flops, two buffers (sg13g2_buf_2) to drive a
long net, and five tie cells. Where a fix needs a repeater elsewhere, an
inverter pair serves.

=================== ======= ===========================================
Cell                Count   Use
=================== ======= ===========================================
sg13g2_nand2_1      1       Gate, NAND and inverted inputs
sg13g2_nor2_1       1       Gate, NOR and inverted inputs
sg13g2_and2_1       1       Enable or gating term
sg13g2_or2_1        1       Set term, merge of conditions
sg13g2_inv_1        2       Inversion
sg13g2_xor2_1       1       Counter bit, compare
sg13g2_mux2_1       1       Select, or AND with one input held low
sg13g2_sdfrbp_1     1       Register with reset, Q and Q_N
sg13g2_tielo        2       Holds the inputs low, at most 8 each
=================== ======= ===========================================

On the base layout the flow placed the islands below. A lattice or stack
island is 159.7 um2 and a control island 482.6 um2.

=================== ======= ===========================================
Islands             Count   Note
=================== ======= ===========================================
Lattice             87      8 lattice points over the stacks dropped
Stack rows          19      10 over the west stack, 9 over the east
                            (the last place falls in the east pin band)
Control             5       Sequencer, register file and alarm, monitor,
                            lane 0, lane 1
Cells               1,301   19,338 um2, 1.8% of the 1,104,135 um2 of
                            cells at the start of placement
Spare flops         126
=================== ======= ===========================================

Every input of a spare gate is tied low through one of the island's tie
cells, and its output is left unconnected. The spare flops are
``clk_core`` registers like any other: their clock pin joins the core
clock before the tree is built, so each sits on a leaf of the tree, and
their reset pin joins the core's reset. Their D input is tied low. They
are scan flops and are stitched into the chains by location with the
others, so a change that uses one rewires D alone, adds no clock sink, no
reset load and no chain link, and keeps the chains whole. The floorplan
check holds the count and mix of each island, the distance from every
register to its nearest island and the forbidden areas.

Low-power derivative
====================

Plan
----

The level ``triangulum_two_lane_lp`` has the function of release 1.3 (two
lanes, ``CTRL.FREEZE`` and the gain alarm rule) in a new full layout whose
registers take their clock through clock gates wherever a group of them
idles for part of each block. Every output is unchanged in every cycle,
so the level is judged by release 1.3's testbench and cases as they are.
Its changes are a patch over the sources of release 1.3. The goal is a
power of at most 92 mW in mode W at the bench's sustained workload,
against 114.95 mW for the base of release 1.3.

In the base every flop's clock pin toggles in every cycle. The power
check of the base (run 19, typical corner, activity of the workload run
on the final netlist) gives the parts below.

=================== ========= ================================================
Part                mW        Note
=================== ========= ================================================
Clock               23.33     Tree from the clock mux to 7,741 flops
Registers           49.50     Internal power of the flops, 22.9 of it at the
                              clock pin (0.021 pJ a cycle for sg13g2_sdfrbp_1)
Logic               19.47     Combinational cells and repair buffers
Macros              22.64     18.47 in the four working banks
Total               114.95
=================== ========= ================================================

Clock groups
------------

A group is a set of registers that loads only in known cycles of the
block schedule. It takes ``clk_core`` through one ``clock_gate`` of its
own (the kit's integrated clock gate, sg13g2_lgcp_1) whose enable is high
in every cycle in which any register of the group can load a new value:
the OR of the load conditions of its registers, synchronous and init
clears included, taken from registers of the schedule one cycle ahead
where the condition is known then. Outside those cycles every register of
the group holds what it holds in release 1.3, so no output can differ.
Each register keeps its own load condition as well. Registers that load
from the ports in every cycle, the enable registers themselves, the clock
mux, the ring segment and the synchronizers stay on the free clock, and
no enable comes from a port without a register of ``clk_core`` between.
Gated flops with a reset have it asynchronous, so the reset acts with the
gate closed. A group has at least about 16 flops.

The enables follow the schedule of each block (section Schedule). With
two lanes a block of 448 cycles at the full sample rate holds one pass of
139 cycles, two engine jobs of 110 cycles and one error FFT of 75, and
the sample path takes one sample of each stream every 14 cycles. The
init, which ``CTRL.RUN`` starts after every reset and mode change, loads
the pass, the engine's and the sequencer's state and the queues, so it
is part of the enables of those groups. The groups as built are below,
with their registers in the final layout and the share of core cycles in
which each gate is open in the workload run of the lockstep test.

=========================== ===== ========= ================================== ======
Group                       Gates Registers Enable                             Duty
=========================== ===== ========= ================================== ======
Lane 0, lane 1              2     2,124     A tap in stages 1 to 9 of the      0.296
                                            pass pipeline
Pass pipeline, centre       1     848       Start, or a tap in any stage       0.303
Pass pipeline, each lane    2     464       As the centre                      0.303
Pass settings               1     53        Start                              0.002
Normalizer                  1     391       A tap in stages 1 to 7             0.292
Monitor                     1     159       A tap in stages 9 to 11, or 1      0.301
Coefficient ports and read  4     408       Pass window, init clear            0.302
History ports and read      1     294       Pass window, history write, init   0.322
Engine stages 3 to 8        6     1,124     Valid tag of the stage before      0.521
Engine descriptor, read,    4     169       Job start, busy, pass end, tags    0.007
scaling, maxima                                                                to 0.637
Bank staging and capture    8     288       Port B in use; own bank's read     0.670
Sample queues               2     344       Push                               0.070
Estimate prefetch           1     64        Fetch pending                      0.090
Sample path                 5     196       Sample taken, measure, clear       0.070
Sequencer                   1     111       Init, job or pass done             0.009
Register file               1     71        Ring access                        0.009
=========================== ===== ========= ================================== ======

The 41 gates take 7,108 of the 7,631 flops of the design (93%, the spare
flops left out), at a mean duty of 0.321. Each enable is a register or a
few gates after registers, so that it reaches the gate's latch with the
gate's insertion delay (about 1 ns ahead of its leaves) to spare. During
reset and for 16 cycles after it the pass's gates are open, and the gates
of groups with an asynchronous reset are open while the reset is
asserted, so every register starts as in release 1.3.

Power budget
------------

A register that holds spends only its clock-pin energy, so gating saves
that energy (2.95 uW a flop at 140 MHz) and the power of its leaf of the
tree in the cycles its gate is off. Data toggles are not saved, since an
idle register already holds. From the base's parts the plan expected
about 11 mW at the clock pins and about 11 mW in the tree, which left no
margin under 92 mW without the memory and operand savings below.

The sign-off power check of the low-power layout (run 21) gave the parts
below at the bench's workload in mode W, against the base of release 1.3.
Data toggles fell too: the pipelines of the base shifted their stale
operands on through the idle cycles, which the closed gates stop.

=================== ============ ============ ========
Part                Base, mW     Gated, mW    Saved
=================== ============ ============ ========
Clock               23.33        16.30        7.03
Registers           49.50        25.35        24.15
Logic               19.47        18.76        0.71
Macros              22.64        21.38        1.26
Total               114.95       81.78        33.17
=================== ============ ============ ========

Memories and operand holds
--------------------------

A macro is enabled only in cycles whose data is used. The working banks
carry 18.47 mW of macro power, and three kinds of access carried no data
that any output uses. They are dropped, with the port still owned by its
user in the bank arbitration, so no other access moves.

=================================== ===================================================
Access dropped                      Why no output uses it
=================================== ===================================================
Reads of legs 0 and 1 in the first  The low half of the error and correction frames is
pass of the error FFT and the       zero, and the butterfly takes those legs as zero
correction FFT (2 banks, 16 a job)
Writes of legs 0 and 1 in the last  Estimates and the correction FFT read time samples
pass of the IFFTs of Y and W16      32 to 63 alone, and the pass writes Y and WC again
(2 banks, 16 a job)                 before the next IFFT reads them
History reads of xg in a pass that  Only the update reads xg
does not update (2 a tap)
=================================== ===================================================

A probe of the workload run, not kept in the project, counted the bank
accesses falling from 2.575 to 2.436 a running cycle on port A and from
2.506 to 2.367 on port B. The read data register behind a dropped read
holds its older value, which only a zeroed leg of the butterfly would
take.

Operands of the multipliers are held when their result is not used. The
operand registers of the lanes, the normalizer's squares and the
engine's twiddle multipliers lie in gated groups, so they hold outside the
pass and the jobs, and the multipliers see no toggle there. In a pass
that does not update, the lanes' xg and error operands hold as well, so
the gradient products rest.

Test
----

Each gate's test enable is ``scan_en``, taken into the gate's latch
together with the functional enable, as the kit's scan clock gate does
with its SCE input. In scan shift the gates are open and every flop of
the eight chains shifts on the shift clock. In scan capture ``scan_en``
is low and the functional enables apply, so capture tests the enables
too. The gated flops stay in the chains as before, and a chain may pass
between gated and ungated flops of ``clk_core`` without a lockup latch,
since both hang on one tree. The scan shift check runs through all eight
chains on the final netlist with the gates in place.

Every group is checked in simulation against release 1.3 run beside it
on the same inputs: every output in every cycle, and every register of
the group in every cycle of the core clock.

Clock tree and placement
------------------------

The tree runs from the clock mux through the gates to the leaves. Each
gate is moved to the centre of its registers before the tree is built,
and drives one sg13g2_buf_2 beside it, which drives the root of its own
leaf tree and keeps the load of the gate small. The tree below each gate
is built first, so that the tree from the mux balances each gate with the
time behind it. The limits of the clock check apply to gated and ungated
sinks together: insertion at most 3.0 ns through mux and gate, skew at
most 0.6 ns, at both corners in every mode. The gating checks of each
gate (its enable against the clock at the gate) are met in every mode,
with hold at the fast corner.

The latch gate makes its output rise later than it falls, which shortens
the high phase behind it by about 27 ps at a load of 0.023 pF at the slow
corner. The handover bench therefore also measures the shortest phase at
a gated leaf, with the gate held open, in the mode change and in steady
mode W, since the margin at the mux is 45 ps (3.545 ns against 3.5 ns).

Spare cells of the low-power layout
-----------------------------------

The spare plan of the two-lane derivative (section "Spare cells")
applies with the changes that the gain alarm ECO of release 1.3 showed.
That ECO took 32 spares (6 flops, 1 buffer and 25 gates, 13 of them AND
gates) from the control island of the register file and the alarm and
from five lattice islands beyond it. The changes are below.

* The control island of the register file and the alarm holds six flops,
  twelve AND gates (sg13g2_and2_1) and one buffer (sg13g2_buf_2) more than
  the other control islands, so that a change of the alarm's size fits in
  that island.
* Every control island holds a spare clock gate (sg13g2_lgcp_1, the cell
  of the RTL's clock gate). Its GATE input is tied low and its CLK input
  is on the core clock, like the spare flops, so the tree builder
  balances it as a leaf. A change that gates spare flops then rewires
  GATE and moves their CLK pins to GCLK on the metal layers, without
  touching a leaf net of the tree. The cell has no scan enable, so such a
  change must drive GATE with the enable or ``scan_en``, as the RTL's
  clock gates are driven.
* Every output of a spare is on a net of its own, the Q_N output of the
  spare flops included, and a flop's Q stays on its scan chain. No view
  carries a pin on no net, and the read-back of the views fails on one.

The table gives the cells of the control islands of release 1.4.

=================== ======== ========== ========================================
Cell                Other    Register   Use
                    control  file and
                    islands  alarm
=================== ======== ========== ========================================
sg13g2_and2_1       2        14         Enable or gating term
sg13g2_sdfrbp_1     4        10         Register with reset, Q and Q_N
sg13g2_buf_2        2        3          Long net
sg13g2_lgcp_1       1        1          Clock gate, GATE tied low, CLK on the
                                        core clock
sg13g2_tielo        5        9          Holds the inputs low, at most 8 each
=================== ======== ========== ========================================

The other cells are those of every control island.

A spare flop that a change wires in may drive logic from Q_N while its Q
stays on the chain. The scan shift check follows such a flop through the
output that reaches the next scan input or a scan output port, as in
release 1.3, and an unused Q_N on its own net reaches neither. The
floorplan check of release 1.4 also holds the contents of each control
island, the wiring of the spare clock gates and the own net of every
spare output.

Memory self-test
================

Plan
----

The level ``triangulum_two_lane_lp_mbist`` adds a memory built-in
self-test to release 1.4. The test uses the BIST ports of the ten macros,
which release 1.4 ties off, runs at speed on ``clk_core`` in mode W or
mode N, and is started and read over the ring. While no test runs, every
output equals that of release 1.4 in every cycle, except the ring's
answers at the three new register addresses 0x09 to 0x0B, which release
1.4 answers BAD_ADDRESS. The changes are a patch over the sources of
release 1.4, and the outline, macro places and pin sides are those of
release 1.4.

Structure
---------

One controller, ``u_mbist``, sits beside the register file. It holds the
March sequencer (phase, element, address, operation, background) and
loads a command register in every cycle of a test. A collar beside each
macro registers that command once, drives the macro's BIST pins from its
own registers, compares the read data and returns a registered fail bit.
The controller keeps one sticky fail bit per port and the record of the
first failure.

The command reaches the farthest collars, those of CB2 and CB3, over
about 2.8 mm of route from the controller at the register file (x about
1.16 mm). A buffered route of that length takes about 2 ns at the slow
corner, well inside the 6.9 ns that a register-to-register path has in
mode W, so every collar registers the command exactly once and no collar
needs a further stage. The fail bit returns over the same distance in one
cycle. Each collar delays its expected data and its compare enable by its
own latency from the command to the compare, which is the same for every
collar.

======================== ======================================= ===========
Part                     Contents                                Count
======================== ======================================= ===========
Controller               Sequencer, command register, results,   1
                         first-failure record
Two-port collar          WB0 to WB3 and HB0, HB1: one address    6
                         and command register set for both
                         ports, a MEN and an enable register
                         per port, compare of the port A capture
                         register (WB) or of both capture
                         registers (HB)
Single-port collar       CB0 to CB3: address, command and data   4
                         registers, compare of bits 47:0
Clock gate               ``clock_gate`` wrapper for the          1
                         controller and all collars
======================== ======================================= ===========

Macro pins
----------

Each BIST pin is driven from a collar register, as the table gives.
``BIST_CLK`` is on the same net as the port's ``CLK``, so the clock that
the macro sees does not change when ``BIST_EN`` changes.

============= ============================================================
Pin           Driven by
============= ============================================================
BIST_CLK      The port's clock net (``clk_core``)
BIST_EN       The port's enable register, AND ``!scan_mode``
BIST_MEN      The port's MEN register
BIST_WEN      The collar's write register, shared by both ports
BIST_REN      The collar's read register, shared by both ports
BIST_ADDR     The collar's address register, shared by both ports
BIST_DIN      Two registers, one for the even and one for the odd bits
BIST_BM       Two registers, one for the even and one for the odd bits
============= ============================================================

The kit's Liberty gives ``BIST_EN`` a capacitance and no timing arc, and
the datasheet allows no access in the cycle before and the cycle after it
changes. ``BIST_EN`` therefore changes only at an edge at which the
port's ``MEN`` and ``BIST_MEN`` are both low, and both stay low at the
next edge. Since a test starts only while the block sequencer is idle,
the functional ``MEN`` is low then. An assertion in each macro wrapper
checks this rule at every macro in every simulation. The path from the
enable register to each ``BIST_EN`` pin is held to one period by a
max-delay constraint, which lets timing see it.

``BIST_DIN`` and ``BIST_BM`` take at most two values per word, one for
the even and one for the odd bit positions. Each of the four signals
comes from one register and fans out to 16 pins of each port through a
buffer tree. The hold that the macro needs on these pins (0.85 to 1.03 ns
at the slow corner) is met once on the register's output, before the
fan-out, and the same holds for each address bit, which feeds the pins of
both ports.

While ``scan_mode`` is 1, every ``BIST_EN`` is 0, so scan shift and
capture never select the BIST side of a macro.

Compare
-------

The read data is compared after the functional capture register beside
the macro, so the macro's read path gains no load. A BIST read at macro
edge ``e`` is in the capture register after edge ``e+1``, and the
collar's fail bit is loaded at edge ``e+2`` from a compare of that
register with the expected pattern. Where the capture register loads
only on an enable, or sits behind a clock gate, the enable is also
raised for each BIST read.

The compare of a 32-bit or 48-bit word against a pattern of two values
is an AND and an OR over the even bits and over the odd bits. A word
fails when any even bit differs from the even value or any odd bit from
the odd value.

Coverage
--------

The test covers each macro as the function uses it. The table gives what
is tested and what is left out, with the reason.

============================ ======================= ===========================
Path                         Tested                  Reason for what is left
============================ ======================= ===========================
WB0 to WB3 port A            Write and read, every   None
                             bit
WB0 to WB3 port B write      Writes read back on     The function never reads
                             port A                  port B (B_DOUT unloaded),
                                                     so its read path has no
                                                     capture register
WB0 to WB3 port B read       No                      As above
HB0, HB1 ports A and B       Write and read, every   None
                             bit
CB0 to CB3 bits 47:0         Write and read          None
CB0 to CB3 bits 63:48        Written, not compared   The function writes them
                                                     as zero and never reads
                                                     them
Bit write mask               On every port that is   The function ties BM high
                             written                 
Functional pin side of the   No                      The BIST pins replace it;
macro's input multiplexer                            the init after the test
                                                     writes every word through
                                                     it, unchecked
============================ ======================= ===========================

March C- finds stuck-at, transition, address-decoder and the inversion and
idempotent coupling faults between any two cells. Retention faults, which
need a pause, and neighbourhood pattern faults are not targeted.

Algorithm
---------

A test has two phases. Phase A tests port A of every two-port macro and
the port of every coefficient macro. Phase B tests port B of every
two-port macro; for WB0 to WB3 it writes through port B and reads through
port A, and for HB0 and HB1 it reads and writes through port B. The
coefficient macros are idle in phase B. All selected macros run at once.
The controller steps the address from 0 to 255, and a collar of a 64-word
macro acts only on addresses 0 to 63, so each macro runs over its own
depth.

Each phase runs the elements below in order. ``0`` and ``1`` stand for
the background and its complement. The solid background is 0 in every
bit. The checkerboard background of bit ``i`` at address ``a`` is
``(i + a) mod 2``, so neighbouring bits and neighbouring words differ.

======== ============================================= ============ ========
Element  Operations                                    Background   Cycles
======== ============================================= ============ ========
0        ascending: w0                                 solid        256
1        ascending: r0, w1                             solid        512
2        ascending: r1, w0                             solid        512
3        descending: r0, w1                            solid        512
4        descending: r1, w0                            solid        512
5        ascending: r0                                 solid        256
6        ascending: w1 with even mask bits only,       solid        1,024
         r (even 1, odd 0), w (even 0, odd 1) with
         odd mask bits only, r1
7 to 12  Elements 0 to 5                               checkerboard 2,560
======== ============================================= ============ ========

Element 6 proves the bit write mask. Its first write must change only the
even bits and its second only the odd bits, so a mask bit that fails open
or closed reads wrong. The elements of phase B are numbered 16 to 28.

A phase is 6,144 cycles, and a test of all ten macros is 12,288 access
cycles and 8 more. The table counts edges from the edge that accepts the
start, with which ``BUSY`` rises.

============================================================ ==========
Step                                                         Edge
============================================================ ==========
Start accepted, BUSY reads 1                                 0
BIST_EN rises at the macros (MEN low at edges 2 and 3)       2
First access at the macros                                   4
Last access at the macros                                    12,291
Last fail bit at the controller                              12,294
BIST_EN falls at the macros (MEN low at edges 12,293 and     12,293
12,294)
BUSY falls, DONE reads 1                                     12,296
============================================================ ==========

The test therefore takes 12,296 cycles, 87.8 us in mode W and 117.1 us in
mode N, against the goal of 14,000 cycles. A test that selects any
two-port macro runs both phases and takes 12,296 cycles, and the
coefficient macros alone run phase A only and take 6,152.

Registers
---------

The three registers follow those of the specification's register table.
Bits outside the fields read 0 and are ignored on a write.

======= ============ ==== ===========================================================
Address Name         Type Fields
======= ============ ==== ===========================================================
0x09    BIST_CTRL    RW   bit 0 START (reads 0), bits 25:16 MACROS (reset 0x3FF)
0x0A    BIST_STATUS  RO   bit 0 BUSY, bit 1 DONE, bit 2 FAIL, bits 31:16 PORT_FAIL
0x0B    BIST_FAIL    RO   bits 7:0 ADDRESS, bits 11:8 PORT, bits 20:16 ELEMENT,
                          bit 31 VALID
======= ============ ==== ===========================================================

MACROS bit ``m`` selects macro ``m`` and PORT_FAIL bit ``p`` reports port
``p``, numbered as below.

======= ======= =========================== ============================
Macro   MACROS  PORT_FAIL and PORT, port A  PORT_FAIL and PORT, port B
======= ======= =========================== ============================
WB0     0       0                           1
WB1     1       2                           3
WB2     2       4                           5
WB3     3       6                           7
HB0     4       8                           9
HB1     5       10                          11
CB0     6       12                          none
CB1     7       13                          none
CB2     8       14                          none
CB3     9       15                          none
======= ======= =========================== ============================

FAIL is the OR of PORT_FAIL. A port's PORT_FAIL bit is set by the first
failing compare on it and stays set. BIST_FAIL holds the port, address and
element of the first failing compare of the test, with VALID set. Where
several ports fail in the same cycle, the lowest port number is recorded.
A failure found on the read of port A of WB0 to WB3 in phase B is
reported on port B, whose writes are under test.

Start and refusal rules
-----------------------

A write of BIST_CTRL with START = 1 is accepted only while the block
sequencer is idle: ``CTRL.RUN`` is 0, no init runs, and no engine job or
pass is running. A pass or engine job that was running when RUN fell runs
to its end, and an init is not cut short, so a start in the packet after
RUN = 0 can be refused. A start is also refused while a test is busy and
when its MACROS field is 0. A refused start is answered REFUSED and
changes nothing. An accepted start stores MACROS, clears DONE, FAIL,
PORT_FAIL and BIST_FAIL, and sets BUSY. A write of BIST_CTRL with
START = 0 stores MACROS and is answered OK, except while a test is busy,
when it is refused.

While a test is busy, a write of CTRL that sets RUN or changes MODE is
refused, changes no field and sets ``STATUS.MODE_REFUSED``, as a MODE
write while RUN is 1 does. A write of CTRL with RUN = 0 and MODE
unchanged is accepted. Reads of BIST_STATUS and BIST_FAIL are answered
OK at any time and show the results found so far.

A test leaves the contents of the macros undefined. The init that
follows every start of RUN and every core reset clears all ten, so the
next block starts as after any init. Results hold until the next
accepted start or a core reset.

Resets during a test
--------------------

``rst_n`` resets the controller and the collars asynchronously. The test
ends, every ``BIST_EN`` falls at once, and BUSY, DONE, FAIL, PORT_FAIL
and BIST_FAIL read 0 after the reset. ``BIST_EN`` can then change next
to an access, which leaves the contents undefined in any case, and the
init after the reset clears them because RUN resets to 1. ``ring_rst_n``
alone does not touch a test: the test runs on, and its results are read
after the ring reset as before. The minimum lengths of both resets are
those of the section "Reset lengths", because every register of the test
takes ``rst_n`` asynchronously and no new crossing is added.

Test and scan
-------------

Every register of the controller and the collars is a scan flop in the
eight chains. Their clock gate takes ``scan_en`` as its test enable, as
every gate of release 1.4 does, so the chains shift through them. The
gate opens while a test is busy and in the cycle of an accepted start.
The results are read from the register outputs, so no clock is needed to
read them.

Area
----

The area of the test logic was derived before its RTL, from the cell
areas of the kit's Liberty (sg13g2_sdfrbp_1 68.9 um2) and the counts of
the structure above. The table counts the cells that synthesis gives, which
the floorplan check counts at the start of placement.

=================================== ======= ========== ===========
Part                                Flops   Logic um2  um2
=================================== ======= ========== ===========
Four WB collars                     25 each 560 each   9,136
Two HB collars                      25 each 820 each   5,088
Four CB collars                     21 each 640 each   8,352
Controller                          100     2,500      9,390
Register file (MACROS, read mux)    10      600        1,289
Clock gate and 16 BIST_EN gates     0       176        176
Total                                                  33,431
=================================== ======= ========== ===========

The total is within the budget of 35,000 um2. Release 1.4 starts
placement with 1,107,873 um2 of cells and 779,556 um2 of macros in a core
of 3,580,401 um2, so the test logic brings the starting utilization from
52.7% to 53.6%, within the floorplan check's band of 54%. The band leaves
about 12,500 um2 for synthesis to exceed the estimate. The layout adds
after the start of placement about 3,700 um2 of hold delay on the BIST
address, data and mask registers, 2,900 um2 of fan-out buffers on the
data and mask pins, 2,900 um2 of repeaters on the command and fail
routes and 800 um2 of clock buffers, which the final utilization counts.

The RTL came in below the estimate. Its synthesis adds 361 flops (93 in
the controller, 27 in each HB collar, which keeps capture and compare
flags for both ports) and 27,477 um2 at the start of placement, so the
floorplan check reads 53.5% (run 25). The layout put 198 delay cells
(2,994 um2) at the 112 data, mask and address registers of the collars,
and the final utilization is 58.7% against 57.5% for release 1.4.

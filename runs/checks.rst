==========================
Triangulum own checks
==========================

.. sectnum::

Scan and four-state checks
==========================

Both checks simulate the netlist of the final stage (``triangulum.v``
without fill, SHA-256 ``b262c696...``) in four states on the kit's cell
models with their specify blocks off and on the macros' functional models.
Each has a make target, and a second target that must see it fail on a
faulty copy of the netlist.

Scan shift
----------

``make scan-shift`` first traces every chain in the netlist. From
``scan_in[i]`` it follows the net to a scan data pin (SCD), then from that
flop's Q to the next scan data pin, through buffers, inverters, lockup
latches and any gate that the held shift inputs make transparent. Every
scan enable pin must trace back to ``scan_en`` through buffers alone. A
chain must end at ``scan_out[i]``, every scan flop must lie on exactly one
chain, and the lengths may differ by one flop at most, as bands of equal
count do. The lengths and parities found are passed to the testbench.

The testbench holds ``scan_mode`` and ``scan_en`` at 1 and both resets
inactive, and runs ``scan_clk`` and ``clk_ring`` in phase at 40 ns. Each
chain receives an alternating run and then a pseudo-random run, each 16
bits longer than the longest chain. Every ``scan_out`` must show each bit
exactly as many cycles after it went in as its chain has flops. The run
on the final netlist gave the chains below.

===== ===== ============== ===== =====
Chain Flops Lockup latches Trace Shift
===== ===== ============== ===== =====
0     815   0              PASS  PASS
1     815   0              PASS  PASS
2     815   0              PASS  PASS
3     815   0              PASS  PASS
4     814   0              PASS  PASS
5     814   1              PASS  PASS
6     814   1              PASS  PASS
7     814   1              PASS  PASS
===== ===== ============== ===== =====

.. code-block:: text

   0         815        0         0  PASS   PASS   831 alternating and 831 random bits came out 815 cycles after they went in
   7         814        1         0  PASS   PASS   831 alternating and 832 random bits came out 814 cycles after they went in
   all      6516 of 6516 scan flops on the chains, lengths 814 to 815: PASS
   scan-shift: 9 passed, 0 failed

No chain inverts, and no bit was lost behind the clock trees at zero
delay. ``make scan-shift-bad`` checks the two faulty copies of chain 3
below, with flops counted from 0 at ``scan_in[3]``, and passes only if
each fails its own row.

=========================================== ============= =============================
Fault                                       Failing row   Result
=========================================== ============= =============================
Scan inputs of flops 271 and 543 swapped    all           272 flops on no chain, lengths
                                                          543 to 815
Reset of flop 271 tied low                  chain 3 shift 416 of 831 alternating and
                                                          408 of 831 random bits wrong
=========================================== ============= =============================

The swap cuts the flops between the two positions off into a loop, which
the trace finds. The shortened chain of 543 flops still shifts correctly.
The tied reset is not read by the trace, so only the shift finds it.

Four-state run
--------------

``make xcheck`` starts the netlist from X with every input known. It runs
``clk_w`` at 7.142 ns, ``clk_n`` at 9.523 ns and ``scan_clk`` and
``clk_ring`` at 40 ns, holds ``rst_n`` and ``ring_rst_n`` low for 200 ns
and then releases both. Scan is off. One received and one reference sample
enter every 14 cycles of ``clk_w``, and the ring carries a read of ID and a
write of MARGIN. From the release on, every control output is sampled at
each falling edge of ``clk_w`` for 10 us (1,400 cycles) and must be 0 or 1.

.. code-block:: text

   output can_valid: PASS 0 or 1 in all 1400 cycles
   output gain_alarm: PASS 0 or 1 in all 1400 cycles
   output ring_out_frame: PASS 0 or 1 in all 1400 cycles
   output ring_out_data: PASS 0 or 1 in all 1400 cycles
   output scan_out: FAIL bit 2 unknown in 698 of 1400 cycles from 201.3 to 5179.2 ns; bit 3 ...
   activity: can_valid rose 84 times, ring_out_frame 2 times, gain_alarm ends at 1
   xcheck: scan_out[2] comes from u_core/u_pass/u_normalizer/u_square_q/product_sum[20]$_DFF_P_ (sg13g2_sdfrbpq_1), reset from sg13g2_tiehi ...
   xcheck: 4 passed, 1 failed

Cause. The netlist fails on ``scan_out[2]`` to ``scan_out[5]``, which are
unknown from the release at 200 ns until 5.18 us. The last flop of chains 2 to 5 is
a register of the step normalizer's squaring multiplier (``product_sum``
and ``product_carry``), which has no reset and holds X until the first
pass squares known data. Outside test mode ``scan_out`` follows that flop,
while the RTL ties it low.

Fix, not applied. The chain stitch should drive each ``scan_out`` through
an AND with ``scan_mode`` (``sg13g2_and2_1``), which gives the RTL's 0 in
functional mode. A copy of the netlist with these eight gates gave the
results below.

================================ ================== ================
Check                            Final netlist      Gated scan_out
================================ ================== ================
Scan shift, trace and shift      9 passed           9 passed
Four-state run, outputs known    4 passed, 1 failed 5 passed
================================ ================== ================

``make xcheck-bad`` cuts ``can_valid`` from its driver in a copy of the
netlist and drives it from a flop that holds its own value and that no
reset reaches. The check then fails as it must.

.. code-block:: text

   output can_valid: FAIL value unknown in 1400 of 1400 cycles from 201.3 to 10192.9 ns
   xcheck: 3 passed, 2 failed
   xcheck-bad: the fault was found

Not checked
-----------

Both runs have no delays, so setup and hold along the chains and the
margin of the lockup latches are left to the timing of mode shift. Capture
mode and the change from capture to shift are not simulated. The
four-state run covers mode W alone, without a handover to mode N, and does
not judge the sample outputs ``can_i`` and ``can_q``.

Equivalence of the routed netlist
=================================

``make equivalence-final`` proves the routed netlist of the final layout
equal to the RTL with scan held off (scan_en = 0) and the scan outputs
taken off both sides, by the same rule as the placed netlist's check of
continuous integration. On the layout of run 6 it printed:

.. code-block:: text

   No difference was found.
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants:
   scan_en=0; control_rule: off (glitches on clocks and resets are not
   looked for); boxes, compared at their pins alone: 10

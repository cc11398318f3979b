============================
Run 2: first placement
============================

The one-lane netlist of run 1 was floorplanned on the first outline
(3399.84 x 850.50 um), scan-swapped, placed and stitched into eight
chains, and timed at the slow corner with placement parasitics. The flow
had no timing repair at placement yet.

============ =========== ============ ===========
Mode         Setup WNS   Setup TNS    Hold WNS
============ =========== ============ ===========
func_w       -3.54 ns    -366.7 ns    -0.70 ns
func_n       -1.23 ns    -40.7 ns     -0.70 ns
shift        +0.92 ns    0            -0.70 ns
============ =========== ============ ===========

The worst endpoint groups in func_w were:

.. code-block:: text

   -3.54  72  u_core/u_pass/wb_write_data
   -2.59  16  u_core/u_pass/y_written
   -1.47  64  u_core/u_engine/wb_write_data
   -1.21   5  u_core/u_pass/u_lane0/w_diff
   -1.03  27  u_core/u_engine/g_twiddle.u_multiplier/second_high
   -1.01   9  u_core/u_engine/u_butterfly/out_sum
   -0.59  32  u_core/u_pass/u_coef/read_data

Causes. The Y16 output of the pass rounded a 36-bit sum, saturated it and
selected its bank in one stage, ahead of wires that cross to the working
banks on the north edge. The engine read its twiddle table in the stage
of the partial products, from a control register of high fanout, and its
write stage still held the last adder. The lane's coefficient and
partition selects and the error word arrived over long wires into adders.
The coefficient macros' read path (5.9 ns from clock to output with the
derate) leaves about 0.6 ns for the capture register.

Fix. Both units were retimed in the RTL: the rounding constant starts the
filter accumulator, Y16, W16 and P are registered ahead of the bank mux,
selects are decoded a cycle early, the lane products use four multipliers
with no pre-adder after a long wire, and the engine reads its twiddles a
stage ahead and splits its rounding into a truncation and a carry-in. The
hold misses are the SRAM inputs' hold times, which the tree stage repairs.
Run 4 has the result.

==========================================
Triangulum-ICS integration notes
==========================================

.. sectnum::

Design
======

``triangulum`` is the adaptive feedback canceller of an on-channel
broadcast gap-filler, delivered as one hard block in IHP SG13G2 with ten
SRAM macros. It takes received and reference samples on the north and
south edges, returns the cancelled samples and ``gain_alarm`` on the south
edge, and is set up over an 8-bit register ring that enters on the west
edge and leaves on the east. It runs at 140 MHz in mode W and 105 MHz in
mode N, and its eight scan chains shift at 25 MHz.

The function, the registers and the limits of the block are given in the
specification (Triangulum-ICS feedback canceller). These notes cover
release 1.1, which adds ``CTRL.FREEZE`` to the routed layout of release
1.0 as a functional ECO (Run 11: ECO of CTRL.FREEZE). The measured figures
below come from run 33, a ``make signoff`` from a clean clone of commit
df7ab52, and are those of the ECO layout, from its sign-off report and
the project's own checks on it. Run 33 laid out release 1.0, the ECO and
the derivatives anew. Every own check passed on both layouts
("signoff: 0 steps failed over the 6 layouts"). The sign-off command
gives SIGNOFF PASS under the ECO's configuration
(``triangulum_eco_freeze``) on that layout (Run 14: density under its
own configuration). The kit's density rules are judged on the filled GDS
by a configuration of their own, where every rule passes but the global
TopMetal2 rule TM2.c, which the block cannot meet because TopMetal2 is
left to the chip grid, and which stands open as a fault of the sign-off
command.

Outline and pins
================

Outline
-------

The block is a rectangle with its origin at the lower left corner. Its
sizes are below. The specification derives them in its section Outline.

=================== ===============================================
Item                Value
=================== ===============================================
Die                 3656.64 x 914.76 um, origin (0, 0)
Core                (9.60, 7.56) to (3647.04, 907.20) um
Layers used         Metal1 to TopMetal1
Layer left free     TopMetal2, for the chip grid
=================== ===============================================

The working banks line the north edge and the history and coefficient
banks the south edge. The chip should place the block with its north edge
toward the down-converter, its south edge toward the up-converter and the
gain stage, and the ring neighbours to the west and east.

Pins
----

The pin table below is read from the final DEF. Positions are the centres
of the pin shapes along their edge, as x on the north and south edges and
as y on the west and east edges, in um from the origin. A bus whose bits
lie in order on one edge and layer is one row, named from the bit at the
first position to the bit at the last, so that ``can_i[0:15]`` has bit 0
at the lower position. The supply pins are the TopMetal1 straps, whose x
positions are given. Every signal pin touches the die edge.

.. include:: pins.rst

Edge and halo
-------------

The edge of the block holds the signal pins and nothing of the power
grid. The block has no power ring. Its TopMetal1 straps run the height of
the core and stop 6.93 um or more inside the north and south die edges,
and its cell rows end at the core edge. The outer macros come closest to
the die edge, at 7.56 um on the south side and 9.60 um on the west side.

The chip should keep its own cells and macros 10 um clear of the block on
every side. The pins can only be reached from outside the die, on Metal2
from the north and south and on Metal3 from the west and east, and the
densest stretch (37 pins in 100 um of the north edge) needs its tracks
free up to the edge. A halo of 10 um matches the keep-out that the block
keeps around its own macros. No routing halo is needed beyond the normal
spacing rules, because no shape of the block lies outside its die. The
chip may route across the block on TopMetal2 only.

Supply
======

The block has one supply, VDD, at 1.2 V nominal, and one ground, VSS. Both
are pins on TopMetal1, as vertical straps over the whole core that the
chip grid joins from TopMetal2. The straps are set by the power grid
settings of the flow as below, with the positions measured on the final
DEF.

=================== ===============================================
Item                Value
=================== ===============================================
Layer               TopMetal1, vertical
Width               2.2 um
Pitch               75.6 um a net, VDD and VSS alternating 37.8 um
                    apart
First VDD strap     x = 23.20 um, 13.6 um from the core edge
First VSS strap     x = 61.00 um
Count               48 straps a net
Extent              y = 7.34 to 907.42 um (VDD), 6.93 to 907.83 um at
                    most (VSS)
=================== ===============================================

The specification shares the static drop limit of 3% between the block
(1%) and the chip grid (2%), because their drops add (section Supply
drop). Sign-off measures the drop of the block from its straps to the
cells, with the straps held at the supply and the currents of the
sustained workload (see Power). Run 33 gave the figures below, in mode W
from the sign-off of the ECO layout and in mode N from its power run.

====== ==== ================== ================ ============================
Rail   Mode Block drop         Worst point (um) Left to the chip grid of 3%
====== ==== ================== ================ ============================
VDD    W    0.0981% (1.18 mV)  1903.7, 367.1    2.90% (34.82 mV)
VSS    W    0.0919% (1.10 mV)  3208.8, 204.4    2.91% (34.90 mV)
VDD    N    0.0738% (0.885 mV) 1903.7, 367.1    2.93% (35.12 mV)
VSS    N    0.0695% (0.834 mV) 3208.8, 204.4    2.93% (35.17 mV)
====== ==== ================== ================ ============================

The chip grid should still be designed to its 2% (24 mV), which holds for
any later layout of the block that keeps within its own 1%.

Clocks
======

Clock pins
----------

The block has four clock pins. ``clk_w`` and ``clk_n`` come from
different generators and need no phase relation. Only the one that the
mode selects drives the core, but both must run during a change of mode.
``clk_ring`` is asynchronous to both. ``scan_clk`` runs only while
shifting.

The insertion delays are below, per mode and corner. The range and skew
over all sinks cover every sink of the tree, the macros' clock pins
included, and come from the clock check of the ECO layout in run 33. The
check runs each corner in a session of its own, on the layout's own
extraction after routing scaled for each corner, and takes the late arrivals with the 5% late
derate of the constraints. The mean arrivals at the port registers come
from the sign-off report of the ECO layout in run 33 (its own extraction
and derates), and are the reference of the port budgets. In mode shift
``clk_core`` follows ``scan_clk``, so its row gives the tree from the
``scan_clk`` pin.

========= ======== ====== ================= ======== ==============
Pin       Mode     Corner All sinks         Skew     Port registers
========= ======== ====== ================= ======== ==============
clk_w     func_w   slow   2.103 to 2.477 ns 0.373 ns 2.282 ns
clk_w     func_w   fast   0.888 to 1.102 ns 0.214 ns 0.978 ns
clk_n     func_n   slow   2.114 to 2.488 ns 0.373 ns 2.291 ns
clk_n     func_n   fast   0.893 to 1.107 ns 0.214 ns 0.981 ns
scan_clk  shift    slow   1.768 to 2.141 ns 0.373 ns 1.957 ns
scan_clk  shift    fast   0.735 to 0.949 ns 0.214 ns 0.829 ns
clk_ring  every    slow   0.629 to 0.646 ns 0.017 ns 0.608 ns
clk_ring  every    fast   0.287 to 0.296 ns 0.009 ns 0.279 ns
========= ======== ====== ================= ======== ==============

Of the insertion of ``clk_w``, 1.01 ns lie between the pin and the output
of the mux (run 33 sign-off, slow corner). The insertions above also hold
the delay of the input drive of the constraints (see Port timing) into
the net behind the pin, which the chip's own driver replaces. At the
slow corner it is 0.25 ns into 172 fF for ``clk_w`` and 0.25 ns into
175 fF for ``clk_n``. For balancing with the chip's trees the
port-register arrivals are the ones to use, because every port budget
counts from them.

Duty cycle
----------

The constraints of mode W take ``clk_w`` at the pin with a 50% duty
cycle. In run 33 the shortest phase at a sink was 3.530 ns at the slow
corner (a high phase at the clock pin of a register of the MAC pass),
30 ps above the 3.5 ns limit of the specification. The chip may therefore
shorten a phase of ``clk_w`` at the pin by 30 ps at most.
The phases of ``clk_n``, ``scan_clk`` and ``clk_ring`` are long enough to
need no such limit.

clk_ring and scan_clk while shifting
------------------------------------

Four of the eight chains start with flops on ``clk_ring`` and pass on to
flops on ``clk_core``, which is ``scan_clk`` while shifting. Each passes
through a lockup latch that is open while ``clk_ring`` is low, so the
last ring flop's bit is held for half a ring cycle. The block assumes that
the tester drives ``scan_clk`` and ``clk_ring`` at the same 40 ns period
with their rising edges together at the pins, and mode shift times the
paths between them on that assumption. The latch tolerates an offset
between the two far larger than the difference of their insertions, but
only the in-phase case was timed and simulated.

Port timing
===========

The block is timed with the port budgets below. Each counts from the mean
clock arrival at the port registers of its clock (see Clock pins). An
input budget is the latest arrival at the pin after that edge, and an
output budget is the time that the chip needs after the pin before the
next edge. The minimum delays are 0, so the hold checks take every input
as changing no earlier than that edge and every output as captured no
later than it.

======================== =============================== ======== ======== ========
Interface                Ports                           Clock    func_w   func_n
======================== =============================== ======== ======== ========
Received samples         rx_valid, rx_i, rx_q            clk_core in 3.214 in 4.3
Reference samples        ref_valid, ref_i, ref_q         clk_core in 3.6   in 4.8
Cancelled samples, alarm can_valid, can_i, can_q,        clk_core out 2.9  out 3.81
                         gain_alarm
Ring in                  ring_in_data, ring_in_frame     clk_ring in 16.0  in 16.0
Ring out                 ring_out_data, ring_out_frame   clk_ring out 18.0 out 18.0
======================== =============================== ======== ======== ========

All figures are in ns. The scan ports have no budget of their own. The
block bounds every path from ``scan_in`` and to ``scan_out`` to 30 ns
in every mode, so the tester may drive ``scan_in`` and strobe
``scan_out`` 10 ns from the shift edge. In mode shift the tester holds the
sample and ring ports, which are then bounded to 10 ns without a hold
check. ``rst_n`` and ``ring_rst_n`` need no timing against any clock,
because they are asserted asynchronously and released through
synchronizers.

The registers of the sample ports stand beside their pins, in regions
40 um deep along the edge. The ECO moved no cell of release 1.0, so the
regions are those of release 1.0. In run 33 they were as below and held 99
port registers and their buffers. The clock reached each of these
registers within 0.071 ns of their mean arrival at the slow corner (run 33
sign-off).

====== ======================================= =====================
Edge   x (um)                                  y (um)
====== ======================================= =====================
North  1739.36 to 1916.32                      867.20 to 907.20
South  1491.20 to 2164.48                      7.56 to 47.56
====== ======================================= =====================

The budgets were timed with the conditions below. The chip must meet the
drive and the load at its side of the pins.

======================= ===================================================
Condition               Value
======================= ===================================================
Input drive             ``sg13g2_buf_4`` on every input
Output load             20 fF on every output, about 95 um of signal wire
                        at 0.17 fF/um and one ``sg13g2_buf_4`` input
                        (3.5 fF)
Fanout                  8 at most on every net
Setup uncertainty       3% of the period of each clock
Hold uncertainty        50 ps
Derates                 0.95 early, 1.05 late
======================= ===================================================

Resets and mode changes
=======================

Resets
------

The two resets act alone as below. The specification gives the details
in its sections Resets and Reset lengths.

=========== ======= ========= =============================================
Reset       Active  Minimum   What it does alone
=========== ======= ========= =============================================
rst_n       low     200 ns    Resets the core, the settings and the clock
                              mux (MODE returns to W) and sets
                              ``gain_alarm`` at once. The ring keeps
                              forwarding bytes and answers NOT_READY.
ring_rst_n  low     200 ns    Resets the ring transport only. The clock,
                              the core and the settings keep running.
=========== ======= ========= =============================================

Both are asserted asynchronously and released through synchronizers. The
minimum lengths count cycles of the receiving clocks, so ``clk_w`` and
``clk_ring`` must run while a reset is held, and ``clk_n`` may stay idle
until the first change to mode N. An access in progress when ``rst_n``
falls is answered with its own response (a read OK with the register's
value, a write OK) if a ``clk_ring`` edge has sampled its acknowledge
before the reset, and NOT_READY with zero data otherwise, even if the
core performed it. The reset undoes a performed write either way.

At power-up the block needs the steps below.

#. Start ``clk_w`` and ``clk_ring`` with both resets low. ``clk_n`` must
   run before the first change to mode N.
#. Hold both resets low for at least 200 ns. While ``rst_n`` is low the
   mux selects W, and ``clk_core`` runs on ``clk_w`` within four of its
   cycles.
#. Release the resets, in either order. The core clears its ten macros in
   its init and then takes samples. Ring accesses that come before the
   core is ready are answered NOT_READY.

``gain_alarm`` is high from ``rst_n`` low until ``ALARM_HOLD`` blocks
with valid estimates (received block 2 after the init and later) have
passed, that is ``ALARM_HOLD`` + 2 blocks of 32 samples after the init.

Mode change
-----------

A change between modes W and N is made over the ring, as the
specification's section Mode change gives it:

#. Write ``CTRL.RUN`` = 0. ``gain_alarm`` rises in the next cycle.
#. Write ``CTRL.MODE``. Both source clocks must run from here until the
   handover has ended.
#. Read ``STATUS`` until ``STATUS.CLOCK`` shows the new mode and
   ``STATUS.SWITCHING`` is 0. Accesses during the handover are answered
   NOT_READY.
#. Write ``CTRL.RUN`` = 1, which starts the init.

``gain_alarm`` stays high through the handover and the init, until
``ALARM_HOLD`` blocks with valid estimates have passed (section Gain
alarm). A write of ``CTRL.MODE`` while ``CTRL.RUN`` is 1 is refused and
changes nothing. The handover ends within 6 cycles of the slower clock
(57.1 ns). The measured handover times and clock phases of the final
layout are given in the handover report (Triangulum-ICS clock mux
handover, section Results).

Release 1.1 adds ``CTRL.FREEZE`` (bit 2, reset 0), which stops the
adaptation while the filter goes on cancelling with the held
coefficients. A CTRL write writes RUN, MODE and FREEZE together, so every
write of the steps above must carry the current FREEZE. While FREEZE is
set the gain alarm judges the held coefficients and not the feedback
path, and system software must hold the gain stage at a safe level. The
rules are given in the specification's section Freeze.

Scan
====

The block has eight scan chains, each from ``scan_in[i]`` on the west
edge to ``scan_out[i]`` on the east edge. The figures of the ECO layout in
run 33 are below, from the flow's scan stitch and the scan shift check.
The ECO stitched the new FREEZE flop into chain 3.

======================= ===================================================
Item                    Value
======================= ===================================================
Scan flops              6,452, every flop of the block except 15 (clock
                        mux, synchronizer first stages, reset
                        synchronizers)
Chain lengths           807 flops (chains 0, 1, 2 and 3), 806 flops
                        (chains 4, 5, 6 and 7)
Lockup latches          4, one in each of chains 0 to 3
Shift clock             ``scan_clk`` at 40 ns (25 MHz), with ``clk_ring``
                        at the same period and phase
Shift mode              ``scan_mode`` = 1, ``scan_en`` = 1, ``rst_n`` and
                        ``ring_rst_n`` held high
Functional modes        ``scan_mode`` = 0, ``scan_en`` = 0
Scan shift check        every chain shifted 823 or more bits intact
======================= ===================================================

While shifting, the reset synchronizers pass ``rst_n`` and
``ring_rst_n`` straight through, so both must stay high. Outside test
mode every ``scan_out`` is held low. Capture (``scan_mode`` = 1 with
``scan_en`` = 0) is not a signed-off mode. Its timing and the change from
capture to shift were neither timed nor simulated.

Power
=====

Sign-off computes the power of the bench's sustained workload, one
sample of each stream every 14 cycles, at the typical corner (1.20 V,
25 C). The activity comes from a simulation without cell delays, so
glitch power is left out. In run 33 the sign-off of the ECO layout ran
the workload in mode W (``test=workload``, ``clk_w`` at 7.142 ns),
counted over 493.2 us. Mode N was measured on the same layout by a
configuration of its own (``triangulum_eco_freeze_power_n``), which runs
only the power and IR drop checks. Its run (``+test=workload +mode=n``)
changes to mode N and runs the workload on ``clk_n`` at 9.523 ns. It is
counted from the end of the alarm hold after the mode change, at 52.3 us,
to the last reference sample, at 653.9 us. The figures are below.

=========================== ============== ==============
Part                        Mode W (mW)    Mode N (mW)
=========================== ============== ==============
Clock tree                  19.39          14.57
Registers                   40.88          31.01
Logic                       16.13          12.64
Macros                      14.98          11.58
Total                       91.38          69.80
Of which leakage            0.015          0.015
=========================== ============== ==============

Mode shift was not measured, and neither was the power at the slow or
fast corner.

Hand-off views
==============

``make views`` writes the views into ``build/views`` (for the ECO layout,
``build/eco/views``), with a manifest of their sizes and SHA-256 sums, and
then reads each of them back. In run 33 it wrote the files below for the
ECO layout.

=========================== =========== ==========================================
File                        Bytes       Contents
=========================== =========== ==========================================
triangulum.gds              150,677,890 Layout of the block, with its density
                                        fill
triangulum.lef                   84,589 Abstract, with VDD and VSS pins on the
                                        TopMetal1 straps
triangulum.v                  9,224,115 Netlist without the physical cells
triangulum_physical.v        18,692,024 Netlist with the fill, decap, tap and
                                        end cells and the supply pins
triangulum_slow.spef         75,462,886 Parasitics, slow corner
triangulum_fast.spef         75,462,886 Parasitics, fast corner
triangulum_func_w_slow.lib      468,351 Timing model, mode func_w, slow corner
triangulum_func_w_fast.lib      473,385 Timing model, mode func_w, fast corner
triangulum_func_n_slow.lib      468,286 Timing model, mode func_n, slow corner
triangulum_func_n_fast.lib      473,434 Timing model, mode func_n, fast corner
triangulum_shift_slow.lib       357,392 Timing model, mode shift, slow corner
triangulum_shift_fast.lib       359,654 Timing model, mode shift, fast corner
triangulum_func_w.sdc            76,595 Standalone constraints, mode func_w
triangulum_func_n.sdc            76,544 Standalone constraints, mode func_n
triangulum_shift.sdc             50,124 Standalone constraints, mode shift
=========================== =========== ==========================================

The density fill of the GDS is drawn as boxes on the kit's fill datatype
of Activ and Metal1 to TopMetal1, flat in the top cell. TopMetal2 holds
no shape of the block, so the chip grid and the chip's own TopMetal2
fill are free over it; the read-back fails on any TopMetal2 shape.

The slow corner is 1.08 V and 125 C, and the fast corner 1.32 V and
-40 C. Every file was read back in run 33 with the results below.

=========================== ===================================================
View                        Read back
=========================== ===================================================
Manifest                    All 15 files match their sizes and sums, at commit
                            df7ab52
GDS                         Top cell ``triangulum`` of 3656.64 x 914.76 um, 335
                            cells, 41 layers
LEF                         142 signal pins, VDD and VSS, 3656.64 x 914.76 um,
                            Metal1 to TopMetal1
Liberty                     142 pins in each of the six models, the ports of
                            the netlist. Every timed output (43 in modes func_w
                            and func_n, 51 in mode shift) has a shorter clock
                            to output delay in the fast model. The models of
                            func_w and func_n leave ``scan_clk``, ``scan_en``,
                            ``scan_mode`` and ``scan_out`` untimed, and those
                            of shift ``scan_en`` and ``scan_mode``
Netlist, SPEF and SDC       Timed in every mode at both corners with the kit's
                            libraries. Setup slack is 0.012 ns or more
                            (func_w, slow) and hold slack 0.053 ns or more
                            (fast), against +0.015 and +0.053 ns at sign-off
Physical netlist            144 pins, 125,604 physical and 70,935 other cells,
                            every supply pin on a net
=========================== ===================================================

The views have two limits. The SPEF of each corner is the same nominal
extraction of the layout, made as sign-off makes it, with its capacitance
scaled by 1.12 for the slow corner and by 0.88 for the fast corner and its
resistance left as extracted. The Liberty models leave out the exceptions of the constraints
that are given with ``-through`` or ``-to``, so a model can be tighter
than the block on the paths that those exceptions relax.

Two-lane derivative
===================

The derivative ``triangulum_two_lane`` has the ports, the pin order on
each edge, the clocks, modes, resets, port budgets, scan chains and power
grid of the block, and the same integration rules. It differs in the
items below, measured on its layout in run 33 (commit df7ab52, a
``make signoff`` from a clean clone). Its pins are listed in
``doc/pins_two_lane.rst``, and ``make two-lane-views`` writes its
hand-off views into ``build/two_lane/views``.

=========================== ===================================================
Item                        Two-lane derivative
=========================== ===================================================
Die                         3823.20 x 956.34 um, origin (0, 0)
Core                        3804.00 x 941.22 um, 249 rows of 3.78 um
Pin stretches               North 1862.88 to 1959.84 um (WB1 to WB2), south
                            1532.64 to 2289.60 um (HB0 to HB1), west and east
                            about 205 to 921 um
``ID``                      0x54524902
clk_core insertion, slow    2.122 ns (W), 2.119 ns (N), skew 0.306 ns
clk_core insertion, fast    0.981 ns (W), 0.981 ns (N), skew 0.195 ns
clk_ring skew               0.015 ns slow, 0.008 ns fast
Static IR drop, mode W      0.130% on VDD (1.56 mV), 0.0836% on VSS (1.00 mV)
Static IR drop, mode N      0.099% on VDD (1.19 mV), 0.063% on VSS (0.76 mV)
Power, typical corner       114.6 mW in mode W, 87.7 mW in mode N
Setup slack, sign-off       +0.201 ns (func_w), +2.025 ns (func_n and shift)
Hold slack, sign-off        +0.247 ns slow, +0.074 ns fast
Views read back             GDS of 337 cells and 41 layers with no shape on
                            TopMetal2, LEF of 142 signal pins, six Liberty
                            models, netlist, SPEF and SDC timed in every mode
                            at both corners (setup 0.201 ns or more, hold
                            0.074 ns or more)
=========================== ===================================================

The MU that converges and the delays with which FREEZE takes effect
depend on the lane count; the interface document gives both.

From release 1.3 the derivative carries spare cells, and the hand-off
layout is the alarm ECO on them (specification, sections Spare cells and
Gain alarm while frozen). ``make alarm-layout`` writes it into
``build/alarm/final``. The items below differ from release 1.2, measured
in run 33 (commit df7ab52, a ``make signoff`` from a clean clone).

=========================== ===================================================
Item                        Two-lane derivative, release 1.3
=========================== ===================================================
Spare cells                 111 islands, 1,301 cells, 19,338 um2, 126 scan
                            flops on ``clk_core``, the core reset and the
                            chains; names ``spare_ISLAND_CELL_INDEX``
Spares used by the ECO      32 in 11 islands, listed in
                            ``build/alarm/final/spares_used.txt``
clk_core insertion, slow    2.122 ns (W), 2.119 ns (N), skew 0.306 ns
clk_core insertion, fast    0.981 ns (W), 0.981 ns (N), skew 0.195 ns
Power, typical corner       114.6 mW in mode W
Setup slack, sign-off       +0.200 ns (worst mode)
Hold slack, sign-off        +0.074 ns (fast)
=========================== ===================================================

A later change of the block can take the remaining spares. Each spare
gate has its inputs on a tie cell of its island and no load, and each
spare flop is a scan flop on a leaf of the core tree, on the core reset
and in a chain, so a change that uses one rewires its data input alone.

Low-power derivative
====================

The level ``triangulum_two_lane_lp`` (release 1.4) has the ports, pin
order, outline, clocks, modes, resets, port budgets and scan chains of
the two-lane derivative and its function in every cycle. Its registers
take ``clk_core`` through 41 clock gates whose test enable is
``scan_en``, so ``scan_en`` must be high through every shift, as before.
``make lp-views`` writes its hand-off views into ``build/lp/views``. The
items below differ from release 1.3, measured in run 33 (commit df7ab52,
a ``make signoff`` from a clean clone).

=========================== ===================================================
Item                        Low-power derivative
=========================== ===================================================
clk_core insertion, slow    2.608 ns (W), 2.619 ns (N), skew 0.406 ns, gated
                            sinks 2.438 to 2.608 ns
clk_core insertion, fast    1.162 ns (W), skew 0.207 ns
Shortest clock phase        3.520 ns high at the gated leaf with the shortest
                            phase (slow, handover bench), 3.533 ns at the
                            MODE register
Static IR drop, mode W      0.132%
Power, typical corner       82.0 mW in mode W, 63.6 mW in mode N, 37.9 mW
                            while every chain shifts
Setup slack, sign-off       +0.227 ns (worst mode)
Hold slack, sign-off        +0.075 ns (fast)
Views read back             every mode at both corners, no output pin on no
                            net and no STA-0106 accepted
=========================== ===================================================

Memory self-test level
======================

The level ``triangulum_two_lane_lp_mbist`` is release 1.4 with a memory
self-test of its ten macros. It has the ports, pin order, outline, clocks,
modes, resets, port budgets and scan chains of release 1.4, and while no
test runs every output equals release 1.4's in every cycle, except the
ring's answers at 0x09 to 0x0B. ``make mbist-views`` writes its hand-off
views into ``build/mbist/views``. The items below differ from release
1.4, measured in run 33 (commit df7ab52, a ``make signoff`` from a clean
clone).

=========================== ===================================================
Item                        Memory self-test level
=========================== ===================================================
clk_core insertion, slow    2.799 ns (W), 2.798 ns (N), skew 0.464 ns; the 32
                            macro clock pins (CLK and BIST_CLK) 2.335 to
                            2.478 ns
clk_core insertion, fast    1.227 ns (W), skew 0.227 ns
Shortest clock phase        3.518 ns high at the gated leaf with the shortest
                            phase (slow, handover bench)
Static IR drop              0.1225% in mode W, 0.192% during a self-test
Power, typical corner       83.0 mW in mode W, 64.4 mW in mode N, 53.0 mW
                            during a self-test in mode W
Setup slack, sign-off       +0.145 ns (worst mode)
Hold slack, sign-off        +0.075 ns (fast)
=========================== ===================================================

Running the test
----------------

The test runs at speed on ``clk_core`` in mode W or mode N, and chip
software starts and reads it over the ring. The table gives the packets
of one test of all ten macros. Every packet is a ring packet of the
specification (17 bytes, 680 ns at 25 MHz).

===== ================================= =====================================
Step  Packet                            Answer and action
===== ================================= =====================================
1     Write CTRL with RUN = 0 and the   OK. A pass or engine job in flight
      mode unchanged (0x0 in mode W,    runs to its end, within 448 cycles
      0x2 in mode N)
2     Write BIST_CTRL = 0x03FF0001      OK, the test starts. REFUSED while
      (MACROS = 0x3FF, START = 1)       the pass or job still runs: write it
                                        again in the next packet
3     Read BIST_STATUS, repeated        BUSY = 1 until the test ends, then
                                        BUSY = 0 and DONE = 1
4     Read BIST_STATUS                  FAIL and PORT_FAIL (bits 31:16)
5     Read BIST_FAIL                    VALID, PORT, ADDRESS and ELEMENT of
                                        the first failure
6     Write CTRL = 0x1 or 0x3 (RUN = 1) OK. The init clears all ten macros
                                        and the block takes samples again
===== ================================= =====================================

A test of all ten macros takes 12,296 core cycles, 87.8 us in mode W and
117.1 us in mode N, so step 3 takes about 130 or 173 read packets. A test
of the coefficient macros alone (MACROS = 0x3C0) takes 6,152 cycles. The
block takes no samples from step 1 to the end of the init in step 6, and
``gain_alarm`` is high from step 1 until ``ALARM_HOLD`` blocks with valid
estimates have passed after step 6, as after any stop. A core reset ends a
test and clears its results. A ring reset leaves it running.

Reading the results
-------------------

PORT_FAIL bit ``p`` names the macro port below. A failure that the port A
reads of WB0 to WB3 find in phase B is reported on port B, whose writes
phase B tests.

=========== ========== ==========
Macro       Port A     Port B
=========== ========== ==========
WB0 to WB3  0, 2, 4, 6 1, 3, 5, 7
HB0, HB1    8, 10      9, 11
CB0 to CB3  12 to 15   none
=========== ========== ==========

BIST_FAIL gives the word address within the macro and the element of the
specification's March table (0 to 12 in phase A, 16 to 28 in phase B).
Element 6 and 22 fail on the bit write mask, elements 7 to 12 and 23 to 28
on the checkerboard background.

What the test leaves out
------------------------

The test covers each macro as the function uses it. The read path of port
B of WB0 to WB3, which the function never reads, bits 63:48 of CB0 to
CB3, which it writes as zero and never reads, and the functional side of
each macro's input multiplexer are not tested. Retention faults and
neighbourhood pattern faults are not targeted. The specification's
section Memory self-test gives the coverage table.

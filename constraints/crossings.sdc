# ============================================================================
# crossings.sdc - bounds on clock crossings and asynchronous inputs
# ============================================================================
# Every crossing keeps a late bound from the launching register (or port) to
# the capturing pin, without clock latency, and has no hold check. A hold
# check between clocks that keep no phase times no event of the circuit: the
# capturing edge can fall anywhere against the launch, so no transition on
# such a path is the one that the check assumes (the false path problem,
# "Timing Analysis of Logic-Level Digital Circuits Using Uncertainty
# Intervals", chapter II, section A). The synchronizers and handshakes below
# give the logic its correctness whatever the phase.

# 5 ns is below the shortest period (clk_w, 7.142 ns), so every crossing
# settles within one cycle of its destination in every mode, and a held word
# settles long before the two synchronizer cycles of its request have passed.
set crossing_bound 5.0

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and ring_rst_n are asserted asynchronously and released through the
# reset synchronizers, and rst_n also turns the N side of the clock mux off
# at once. The input delays only anchor the ports for the timer, and the
# bound replaces them. It lets the assertion reach every register within a
# quarter of the 40 ns shift period, where the scan bypass of the reset
# synchronizers drives the resets straight from the pins.
set reset_bound 10.0
set reset_ports [get_ports {rst_n ring_rst_n}]
set_input_delay 0.0 -clock clk_core [get_ports rst_n]
set_input_delay 0.0 -clock clk_ring [get_ports ring_rst_n]
set_max_delay $reset_bound -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Ring handshake
# ----------------------------------------------------------------------------
# The request rises on clk_ring only after the address, the write flag and
# the write data are held, and falls only after the acknowledge is seen. Its
# first synchronizer stage on clk_core is its only reader.
set request_first [get_pins {u_registers/u_sync_request/stage1*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $request_first
set_false_path -hold -to $request_first

# The holding registers change only when a request is issued, which waits
# until the acknowledge of the last one has been seen low, and the core reads
# them only while it sees the request high.
set ring_held [get_cells {u_ring/address* u_ring/write*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $ring_held -to [get_clocks clk_core]
set_false_path -hold -from $ring_held -to [get_clocks clk_core]

# The acknowledge rises on clk_core after the response is held, and the ready
# flag changes only between accesses. Each has a first synchronizer stage on
# clk_ring as its only reader.
set answer_first [get_pins {u_ring/u_sync_acknowledge/stage1*/D u_ring/u_sync_ready/stage1*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $answer_first
set_false_path -hold -to $answer_first

# The response changes only when the core takes an access, before the
# acknowledge rises, and has no reset. The ring reads it only after it has
# seen the acknowledge of an access, which can still reach it for two
# clk_ring edges after rst_n falls; it then reads the response of that
# access. The next access waits until the request has fallen and risen again.
set core_held [get_cells {u_registers/response_status* u_registers/response_data*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $core_held -to [get_clocks clk_ring]
set_false_path -hold -from $core_held -to [get_clocks clk_ring]

# ----------------------------------------------------------------------------
# Clock mux
# ----------------------------------------------------------------------------
# Each side asks for its gate from the select on clk_core, the state of the
# other side on its own source, and rst_n. Its first synchronizer stage on
# its own source is the only reader, and the handshake lets a gate open only
# once the other has reported off.
set mux_first [get_pins {u_clock_mux/u_sync_w/stage1*/D u_clock_mux/u_sync_n/stage1*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $mux_first
set_false_path -hold -to $mux_first

# The register file reads the state of both sides through synchronizers on
# clk_core, for STATUS.CLOCK and STATUS.SWITCHING.
set state_first [get_pins {u_registers/u_sync_clock_w/stage1*/D u_registers/u_sync_clock_n/stage1*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $state_first
set_false_path -hold -to $state_first

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A chain passes from clk_ring to clk_core through a lockup latch, which the
# layout flow names scan_lockup_*. In the functional modes scan_en holds
# every scan flop on its functional input, so the scan input behind the
# latch takes nothing, and the path keeps a bound with no hold check. While
# shifting, the two clocks run together and the path is timed as it stands.
set lockups [get_cells -quiet scan_lockup_*]
if {$mode ne "shift" && [llength $lockups] > 0} {
    set_max_delay $crossing_bound -ignore_clock_latency -from $lockups -to [get_clocks clk_core]
    set_false_path -hold -from $lockups -to [get_clocks clk_core]
}

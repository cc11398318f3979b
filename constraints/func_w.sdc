# ============================================================================
# func_w.sdc - mode W, clk_core from clk_w
# ============================================================================
set mode        func_w
set core_source clk_w
set here        [file dirname [info script]]

source [file join $here clocks.sdc]

# ----------------------------------------------------------------------------
# Mode selection
# ----------------------------------------------------------------------------
# scan_mode at 0 holds the test mux on the functional side, and scan_en at 0
# holds every scan flop on its functional input. The gate of the clk_n side
# is held closed and that of the clk_w side open, as the mux holds them once
# the handover to W has ended. A side input at its controlling value blocks
# every path through the cell, so these paths are false under static
# sensitization ("Timing Analysis of Logic-Level Digital Circuits Using
# Uncertainty Intervals", chapter II, section B.1).
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins u_clock_mux/u_gate_w/u_cell/GATE]
set_case_analysis 0 [get_pins u_clock_mux/u_gate_n/u_cell/GATE]

# The high phase of clk_w is 3.571 ns at the pin, so the mux and the tree may
# take at most 71 ps of it.
set_min_pulse_width 3.5 [get_clocks clk_core]

source [file join $here ports.sdc]
source [file join $here crossings.sdc]

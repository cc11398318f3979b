# ============================================================================
# ports.sdc - drive, load and budgets of the block ports
# ============================================================================
# Budgets count from the mean clock arrival at the port registers, which the
# sign-off helper finds once the clock tree is built.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

set core_edge [at_mean_arrival clk_core]
set ring_edge [at_mean_arrival clk_ring]

set received      [get_ports {rx_valid rx_i[*] rx_q[*]}]
set reference     [get_ports {ref_valid ref_i[*] ref_q[*]}]
set cancelled     [get_ports {can_valid can_i[*] can_q[*] gain_alarm}]
set ring_inputs   [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs  [get_ports {ring_out_data[*] ring_out_frame}]
set scan_inputs   [get_ports {scan_in[*]}]
set scan_outputs  [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Budgets by mode
# ----------------------------------------------------------------------------
set budgets [dict create \
    func_w {received 3.214  reference 3.6  cancelled 2.9 } \
    func_n {received 4.3    reference 4.8  cancelled 3.81} ]

# ----------------------------------------------------------------------------
# Scan ports on clk_core
# ----------------------------------------------------------------------------
# The specification gives the scan ports no budget. The tester drives scan_in
# and strobes scan_out 10 ns from the shift edge, which leaves 30 ns of the
# 40 ns period to each path. The bound holds that in every mode, and the port
# delays of 0 keep the hold checks against clk_core.
set_input_delay  0.0 -clock clk_core $scan_inputs
set_output_delay 0.0 -clock clk_core $scan_outputs
set_max_delay 30.0 -from $scan_inputs
set_max_delay 30.0 -to   $scan_outputs

if {$mode ne "shift"} {
set budget [dict get $budgets $mode]

# ----------------------------------------------------------------------------
# Sample ports on clk_core
# ----------------------------------------------------------------------------
set_input_delay  {*}$core_edge -max [dict get $budget received]  $received
set_input_delay  {*}$core_edge -min 0.0                          $received
set_input_delay  {*}$core_edge -max [dict get $budget reference] $reference
set_input_delay  {*}$core_edge -min 0.0                          $reference
set_output_delay {*}$core_edge -max [dict get $budget cancelled] $cancelled
set_output_delay {*}$core_edge -min 0.0                          $cancelled

# ----------------------------------------------------------------------------
# Ring ports on clk_ring
# ----------------------------------------------------------------------------
set_input_delay  {*}$ring_edge -max 16.0 $ring_inputs
set_input_delay  {*}$ring_edge -min 0.0  $ring_inputs
set_output_delay {*}$ring_edge -max 18.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0  $ring_outputs

} else {

# ----------------------------------------------------------------------------
# Sample and ring ports while shifting
# ----------------------------------------------------------------------------
# The tester holds the sample and ring ports while it shifts, so they carry no
# transition that a budget could time. The port delays of 0 only anchor them
# for the timer, and a bound of a quarter of the shift period replaces them,
# with no hold check.
set held_inputs  [concat $received $reference $ring_inputs]
set held_outputs [concat $cancelled $ring_outputs]
set_input_delay  0.0 -clock clk_core $held_inputs
set_output_delay 0.0 -clock clk_core $held_outputs
set_max_delay 10.0 -from $held_inputs
set_false_path -hold -from $held_inputs
set_max_delay 10.0 -to $held_outputs
set_false_path -hold -to $held_outputs

}

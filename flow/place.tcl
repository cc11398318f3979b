# ============================================================================
# place.tcl - global placement, scan stitch, repair and legalization
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_db $flow_dir/floorplan.odb
set_wire_values
read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
global_placement -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
scan_stitch_chains
scan_enable_tree

# ----------------------------------------------------------------------------
# Repair and final placement
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
global_placement -incremental -density $::env(PLACE_DENSITY)

# Sizing and buffering for setup on the placed wires, so that the placed
# timing is judged as the tree stage will start from.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# Global placement leaves the tie cells of the macros' test and delay pins on
# the pins themselves, inside the keep-outs; legal rows move them out.
detailed_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
save_stage placed

# ============================================================================
# picture.tcl - picture of the placed layout
# ============================================================================
# Runs in openroad, which draws offscreen.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_DIR)/placed.def

save_image -width 1600 runs/placed.png

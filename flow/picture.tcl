# ============================================================================
# picture.tcl - pictures of the placed and routed layout
# ============================================================================
# Runs in openroad, which draws offscreen.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
# The routed picture is drawn when a final DEF exists.
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "placed"}]
if {$stage eq "routed"} {
    read_def $::env(FLOW_DIR)/final/triangulum.def
} else {
    read_def $::env(FLOW_DIR)/placed.def
}

# A derivative level names its pictures with a prefix of its own.
set prefix [expr {[info exists ::env(PICTURE_PREFIX)] ? $::env(PICTURE_PREFIX) : ""}]
save_image -width 1600 runs/$prefix$stage.png

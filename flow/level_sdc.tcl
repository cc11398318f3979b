# ============================================================================
# level_sdc.tcl - constraints that a level adds to a mode
# ============================================================================
# A level may add constraints of its own to a mode (LEVEL_SDC, one file
# named NAME_MODE.sdc a mode), read after the mode's file. DIR reads copies
# of them from another folder.
proc read_level_sdc {mode {dir ""} args} {
    if {![info exists ::env(LEVEL_SDC)]} return
    foreach file $::env(LEVEL_SDC) {
        if {![string match *_$mode.sdc $file]} continue
        if {$dir ne ""} {
            set file [file join $dir [file tail $file]]
        }
        read_sdc {*}$args $file
    }
}

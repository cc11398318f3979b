# ============================================================================
# clock_phases.tcl - high phase of clk_core at a pin
# ============================================================================

# ----------------------------------------------------------------------------
# Arrivals of both clock edges at a pin
# ----------------------------------------------------------------------------
# high_phase returns {rise fall} of the pin's high phase in ns from the
# rising source edge, in the scene given where the session has several.
# Each arrival is the mean of the early and late one, which undoes the
# constraints' symmetric derates and gives the delays that the handover
# bench simulates. A pin behind an odd number of inversions rises with the
# falling source edge.
proc mean_arrival {text} {
    if {![regexp {^(-?[0-9][0-9.eE+-]*):(-?[0-9][0-9.eE+-]*)$} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc high_phase {pin {clock clk_core} {scene ""}} {
    set scene_option [expr {$scene eq "" ? {} : [list -scene $scene]}]
    with_output_to_variable text {report_arrival {*}$scene_option -digits 4 $pin}
    set edges {}
    foreach line [split $text \n] {
        if {[regexp "\\($clock (\\^|v)\\) r (\\S+) f (\\S+)" $line -> source rise fall]} {
            dict set edges $source [list [mean_arrival $rise] [mean_arrival $fall]]
        }
    }
    if {![dict exists $edges ^] || ![dict exists $edges v]} {
        error "no arrival of both edges of $clock at [get_full_name $pin]"
    }
    set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
    lassign [dict get $edges ^] rise_from_rise fall_from_rise
    lassign [dict get $edges v] rise_from_fall fall_from_fall
    if {$rise_from_rise ne "" && $fall_from_fall ne ""} {
        return [list $rise_from_rise $fall_from_fall]
    }
    if {$rise_from_fall ne "" && $fall_from_rise ne ""} {
        return [list $rise_from_fall [expr {$fall_from_rise + 2 * $half_period}]]
    }
    error "edges of $clock at [get_full_name $pin] not read: $text"
}

# ----------------------------------------------------------------------------
# Clock gates of the core
# ----------------------------------------------------------------------------
# The gates of the clock mux belong to the mux, and a spare gate has its
# GATE tied low and no sink until a change uses it.
set gate_masters sg13g2_lgcp_*

proc core_gates {} {
    global gate_masters
    set gates {}
    foreach inst [get_cells -quiet -filter "ref_name =~ $gate_masters" *] {
        set name [get_full_name $inst]
        if {[string match u_clock_mux/* $name] || [string match spare_* $name]} continue
        lappend gates $inst
    }
    return $gates
}

# A register clock pin is gated where its clock comes from a gate of the
# core through buffers and inverters alone.
proc gated {pin} {
    global gate_masters
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        if {[string match $gate_masters $master]} {
            return [expr {![string match u_clock_mux/* [get_full_name $inst]]}]
        }
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            return [gated [get_pins -of_objects $inst -filter "direction == input"]]
        }
    }
    return 0
}

# Instance name of a pin as the netlist writes it, without the database's
# escapes
proc netlist_instance {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    regsub -all {\\(.)} [$inst getName] {\1}
}

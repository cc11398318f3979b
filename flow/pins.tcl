# ============================================================================
# pins.tcl - block pins by interface and edge
# ============================================================================
# Sourced by floorplan.tcl once the macros stand, whose gaps it reads.

# Ports whose names match any of the patterns, in bit order
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits {}
        set glob [string map {[ \\[ ] \\]} $pattern]
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $glob [$bterm getName]]} {
                lappend bits [$bterm getName]
            }
        }
        if {[llength $bits] == 0} {
            error "pins: no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $bits]
    }
    return $names
}

# Spreads the pins evenly over a stretch of one edge, in list order (west to
# east on the north and south edges, south to north on the others).
proc place_edge_pins {names edge from to} {
    global die_width die_height
    set count [llength $names]
    set step  [expr {($to - $from) / $count}]
    if {$step < 1.0} {
        error "pins: $count pins do not fit in [format %.1f [expr {$to - $from}]] um of the $edge edge"
    }
    set layer [expr {$edge in {north south} ? $::env(PIN_LAYER_VERTICAL) : $::env(PIN_LAYER_HORIZONTAL)}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            north { set location [list $along $die_height] }
            south { set location [list $along 0] }
            west  { set location [list 0 $along] }
            east  { set location [list $die_width $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# ----------------------------------------------------------------------------
# Free stretches of each edge
# ----------------------------------------------------------------------------
proc box_um {inst side} {
    global dbu
    expr {[[$inst getBBox] $side] / double($dbu)}
}
set north_from [expr {[box_um [lindex $work_banks 1] xMax] + $halo}]
set north_to   [expr {[box_um [lindex $work_banks 2] xMin] - $halo}]
# The south pins take the gap between the macros of the middle of the row.
set south_left  $hb0
set south_right $hb1
if {[info exists ::env(COEF_STACKS)] && $::env(COEF_STACKS) eq "centre"} {
    set south_left  $cb0
    set south_right $cb2
}
set south_from [expr {[box_um $south_left xMax] + $halo}]
set south_to   [expr {[box_um $south_right xMin] - $halo}]
set west_from  [expr {[box_um $cb1 yMax] + $halo}]
set west_to    [expr {$core_ury - $halo}]
set east_from  [expr {[box_um $cb3 yMax] + $halo}]
set east_to    [expr {$core_ury - $halo}]

# ----------------------------------------------------------------------------
# North: received samples, clocks and core reset, next to the clock mux
# ----------------------------------------------------------------------------
place_edge_pins [ports_matching {rx_i[*] rx_valid clk_w clk_n scan_clk rst_n rx_q[*]}] \
    north $north_from $north_to

# ----------------------------------------------------------------------------
# South: reference samples, cancelled samples and the alarm
# ----------------------------------------------------------------------------
place_edge_pins [ports_matching {ref_i[*] ref_q[*] ref_valid gain_alarm can_valid can_i[*] can_q[*]}] \
    south $south_from $south_to

# ----------------------------------------------------------------------------
# West: ring in, test controls and scan inputs
# ----------------------------------------------------------------------------
# Chain i runs in the i-th band from the south, so its scan input stands at
# the same rank on the west edge and its output on the east edge.
set west_pins [concat \
    [ports_matching {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}] \
    [ports_matching {scan_mode scan_en ring_rst_n clk_ring ring_in_frame ring_in_data[*]}] \
    [ports_matching {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]]
place_edge_pins $west_pins west $west_from $west_to

# ----------------------------------------------------------------------------
# East: ring out and scan outputs
# ----------------------------------------------------------------------------
set east_pins [concat \
    [ports_matching {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}] \
    [ports_matching {ring_out_frame ring_out_data[*]}] \
    [ports_matching {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]]
place_edge_pins $east_pins east $east_from $east_to

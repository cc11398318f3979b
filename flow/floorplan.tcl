# ============================================================================
# floorplan.tcl - outline, macro rows, pins, scan flops and power grid
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_verilog $::env(SYNTH_NETLIST)
link_design $top
read_sdc $::env(FLOW_SDC)
read_level_sdc [file rootname [file tail $::env(FLOW_SDC)]]

# The clock mux is sized by hand for the duty cycle of clk_core.
set_dont_touch [get_cells $::env(CLOCK_MUX_CELLS)]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die_width  $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set margin_x   $::env(CORE_MARGIN_X)
set margin_y   $::env(CORE_MARGIN_Y)

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# The platform's tracks miss the cell grid. Metal1 to Metal5 take the site
# width across the rows and a ninth of the row height along them.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_wire_values

set core      [$block getCoreArea]
set core_llx  [expr {[$core xMin] / double($dbu)}]
set core_lly  [expr {[$core yMin] / double($dbu)}]
set core_urx  [expr {[$core xMax] / double($dbu)}]
set core_ury  [expr {[$core yMax] / double($dbu)}]
set site_w    0.48
set row_h     3.78

proc snap_x {x} {
    global core_llx site_w
    expr {$core_llx + floor(($x - $core_llx) / $site_w + 1e-6) * $site_w}
}
proc snap_y {y} {
    global core_lly row_h
    expr {$core_lly + floor(($y - $core_lly) / $row_h + 1e-6) * $row_h}
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
lassign $::env(WORK_BANKS)    wb_master wb_pattern
lassign $::env(HISTORY_BANKS) hb_master hb_pattern
lassign $::env(COEF_BANKS)    cb_master cb_pattern
set work_banks    [find_macros $wb_master $wb_pattern]
set history_banks [find_macros $hb_master $hb_pattern]
set coef_banks    [find_macros $cb_master $cb_pattern]
foreach {group count} [list work_banks 4 history_banks 2 coef_banks 4] {
    if {[llength [set $group]] != $count} {
        error "floorplan: found [llength [set $group]] $group, expected $count"
    }
}

set db       [ord::get_db]
set wb_w     [expr {[[$db findMaster $wb_master] getWidth]  / double($dbu)}]
set wb_h     [expr {[[$db findMaster $wb_master] getHeight] / double($dbu)}]
set cb_w     [expr {[[$db findMaster $cb_master] getWidth]  / double($dbu)}]
set cb_h     [expr {[[$db findMaster $cb_master] getHeight] / double($dbu)}]
set spacing  $::env(MACRO_SPACING)
set halo     $::env(MACRO_HALO)
set core_w   [expr {$core_urx - $core_llx}]

# North edge: WB0 WB1, pin gap, WB2 WB3, centred, pins facing south (R0)
set north_gap   $::env(NORTH_PIN_GAP)
set north_width [expr {4 * $wb_w + 2 * $spacing + $north_gap}]
set north_x     [snap_x [expr {$core_llx + ($core_w - $north_width) / 2}]]
set north_y     [snap_y [expr {$core_ury - $wb_h}]]
set north_xs [list \
    $north_x \
    [snap_x [expr {$north_x + $wb_w + $spacing}]] \
    [snap_x [expr {$north_x + 2 * $wb_w + $spacing + $north_gap}]] \
    [snap_x [expr {$north_x + 3 * $wb_w + 2 * $spacing + $north_gap}]]]
foreach inst $work_banks x $north_xs {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
}

# South edge, outer tier: CB0 HB0, pin gap, HB1 CB2, pins facing north (MX)
set south_y  $core_lly
set cb0_x    $core_llx
set cb2_x    [snap_x [expr {$core_urx - $cb_w}]]
set hb0_x    [snap_x [expr {$core_llx + $cb_w + $spacing}]]
set hb1_x    [snap_x [expr {$cb2_x - $spacing - $wb_w}]]
set south_gap [expr {$hb1_x - $hb0_x - $wb_w}]

# With COEF_STACKS = centre the history banks take the ends of the row and
# the coefficient stacks stand on either side of the pin gap: HB0 CB0, pin
# gap, CB2 HB1.
if {[info exists ::env(COEF_STACKS)] && $::env(COEF_STACKS) eq "centre"} {
    set hb0_x $core_llx
    set cb0_x [snap_x [expr {$core_llx + $wb_w + $spacing}]]
    set hb1_x [snap_x [expr {$core_urx - $wb_w}]]
    set cb2_x [snap_x [expr {$hb1_x - $spacing - $cb_w}]]
    set south_gap [expr {$cb2_x - $cb0_x - $cb_w}]
}
if {$south_gap < 100.0} {
    error "floorplan: the south pin gap is [format %.1f $south_gap] um, the core is too narrow"
}
lassign $history_banks hb0 hb1
lassign $coef_banks cb0 cb1 cb2 cb3
place_macro -macro_name [$cb0 getName] -location [list $cb0_x $south_y]    -orientation MX -exact
place_macro -macro_name [$hb0 getName] -location [list $hb0_x $south_y]    -orientation MX -exact
place_macro -macro_name [$hb1 getName] -location [list $hb1_x $south_y]    -orientation MX -exact
place_macro -macro_name [$cb2 getName] -location [list $cb2_x $south_y]    -orientation MX -exact

# South edge, inner tier: CB1 over CB0 and CB3 over CB2, with the channel
# that holds the capture and write registers of the outer macro below each
set inner_y [snap_y [expr {$south_y + $cb_h + $::env(CHANNEL_HEIGHT) + $row_h}]]
place_macro -macro_name [$cb1 getName] -location [list $cb0_x $inner_y]    -orientation MX -exact
place_macro -macro_name [$cb3 getName] -location [list $cb2_x $inner_y]    -orientation MX -exact

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set macros [concat $work_banks $history_banks $coef_banks]
foreach inst $macros {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set margin [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {max([$core xMin], [$box xMin] - $margin)}] \
        [expr {max([$core yMin], [$box yMin] - $margin)}] \
        [expr {min([$core xMax], [$box xMax] + $margin)}] \
        [expr {min([$core yMax], [$box yMax] + $margin)}]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Each macro must lie inside the core, on the manufacturing grid, and apart
# from every other.
set grid [expr {round(0.005 * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        error "floorplan: [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# Pins, scan flops and power grid
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] pins.tcl]

# The scan swap comes before the power grid, whose connections it would
# otherwise have to repeat.
scan_swap_flops

source [file join [file dirname [info script]] pdn.tcl]

report_design_area
save_stage floorplan

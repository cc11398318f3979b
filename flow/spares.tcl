# ============================================================================
# spares.tcl - spare cell islands of the placement
# ============================================================================
# Sourced by place.tcl after the first placement where SPARE_MIX is set. The
# islands stand on a lattice over the core and at the centre of each control
# unit, clear of the macros, their channels, the pin bands and the regions.

set spare_block [ord::get_db_block]
set spare_dbu   [$spare_block getDbUnitsPerMicron]

# Names as the netlist writes them, without the escapes of the database
proc spare_name {inst} {
    string map {\\/ / \\[ [ \\] ]} [$inst getName]
}

proc spare_um {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# ----------------------------------------------------------------------------
# Forbidden boxes
# ----------------------------------------------------------------------------
set spare_halo [spare_um $::env(MACRO_HALO)]
set spare_forbidden {}
set spare_macros {}
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend spare_macros [$inst getBBox]
        set box [$inst getBBox]
        lappend spare_forbidden [list [expr {[$box xMin] - $spare_halo}] [expr {[$box yMin] - $spare_halo}] \
                                      [expr {[$box xMax] + $spare_halo}] [expr {[$box yMax] + $spare_halo}]]
    }
}

# Channels between macros that overlap in x and stand one above the other
foreach lower $spare_macros {
    foreach upper $spare_macros {
        if {[$upper yMin] <= [$lower yMax]} continue
        set x_low  [expr {max([$lower xMin], [$upper xMin])}]
        set x_high [expr {min([$lower xMax], [$upper xMax])}]
        if {$x_high <= $x_low} continue
        if {[$upper yMin] - [$lower yMax] > [spare_um $::env(SPARE_CHANNEL_MAX)]} continue
        lappend spare_forbidden [list $x_low [$lower yMax] $x_high [$upper yMin]]
    }
}

# Pin bands along each edge that carries pins
set spare_die   [$spare_block getDieArea]
set spare_core  [$spare_block getCoreArea]
set spare_depth [spare_um $::env(SPARE_PIN_BAND)]
set spare_edges [dict create]
foreach bterm [$spare_block getBTerms] {
    set box [$bterm getBBox]
    set distances [dict create \
        west  [expr {[$box xMin] - [$spare_die xMin]}] east  [expr {[$spare_die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$spare_die yMin]}] north [expr {[$spare_die yMax] - [$box yMax]}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    dict lappend spare_edges $edge [list [$box xCenter] [$box yCenter]]
}
dict for {edge centres} $spare_edges {
    set xs [lmap centre $centres {lindex $centre 0}]
    set ys [lmap centre $centres {lindex $centre 1}]
    set x_low  [expr {[tcl::mathfunc::min {*}$xs] - $spare_depth}]
    set x_high [expr {[tcl::mathfunc::max {*}$xs] + $spare_depth}]
    set y_low  [expr {[tcl::mathfunc::min {*}$ys] - $spare_depth}]
    set y_high [expr {[tcl::mathfunc::max {*}$ys] + $spare_depth}]
    switch $edge {
        west  { lappend spare_forbidden [list [$spare_die xMin] $y_low [expr {[$spare_core xMin] + $spare_depth}] $y_high] }
        east  { lappend spare_forbidden [list [expr {[$spare_core xMax] - $spare_depth}] $y_low [$spare_die xMax] $y_high] }
        south { lappend spare_forbidden [list $x_low [$spare_die yMin] $x_high [expr {[$spare_core yMin] + $spare_depth}]] }
        north { lappend spare_forbidden [list $x_low [expr {[$spare_core yMax] - $spare_depth}] $x_high [$spare_die yMax]] }
    }
}

# Regions held for their own cells
foreach region [$spare_block getRegions] {
    foreach box [$region getBoundaries] {
        lappend spare_forbidden [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# ----------------------------------------------------------------------------
# Island contents
# ----------------------------------------------------------------------------
# SPARE_MIX lists master and count for a lattice island; a control island
# takes SPARE_CONTROL_GATES times the gates and SPARE_CONTROL_FLOPS flops,
# the cells of SPARE_CONTROL_EXTRA, one SPARE_CLOCK_GATE where it is set,
# and the cells that SPARE_UNIT_EXTRA names for its unit. Tie cells are
# added for every eight inputs.
proc spare_setting {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}

proc spare_contents {kind {unit ""}} {
    set contents {}
    foreach {master count} $::env(SPARE_MIX) {
        if {$kind eq "control"} {
            if {$master eq $::env(SPARE_FLOP)} {
                set count $::env(SPARE_CONTROL_FLOPS)
            } else {
                set count [expr {$count * $::env(SPARE_CONTROL_GATES)}]
            }
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend contents $master
        }
    }
    if {$kind eq "control"} {
        set extra $::env(SPARE_CONTROL_EXTRA)
        if {[spare_setting SPARE_CLOCK_GATE] ne ""} {
            lappend extra [spare_setting SPARE_CLOCK_GATE] 1
        }
        foreach entry [spare_setting SPARE_UNIT_EXTRA] {
            if {[lindex $entry 0] eq $unit} {
                lappend extra {*}[lrange $entry 1 end]
            }
        }
        foreach {master count} $extra {
            for {set index 0} {$index < $count} {incr index} {
                lappend contents $master
            }
        }
    }
    return $contents
}

proc spare_tied_inputs {masters} {
    set db [ord::get_db]
    set inputs 0
    foreach name $masters {
        foreach mterm [[$db findMaster $name] getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
            if {$name eq $::env(SPARE_FLOP) && [$mterm getName] ne "D"} continue
            if {$name eq [spare_setting SPARE_CLOCK_GATE] && [$mterm getName] ne "GATE"} continue
            incr inputs
        }
    }
    return $inputs
}

# Rows of an island, widest cells first, each row at most SPARE_ROW_WIDTH
proc spare_rows {masters} {
    set db    [ord::get_db]
    set limit [spare_um $::env(SPARE_ROW_WIDTH)]
    set sized [lmap name $masters {list $name [[$db findMaster $name] getWidth]}]
    set sized [lsort -integer -decreasing -index 1 $sized]
    set rows {}
    set widths {}
    foreach entry $sized {
        lassign $entry name width
        set placed 0
        for {set row 0} {$row < [llength $rows]} {incr row} {
            if {[lindex $widths $row] + $width <= $limit} {
                lset rows $row [concat [lindex $rows $row] [list $name]]
                lset widths $row [expr {[lindex $widths $row] + $width}]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend rows [list $name]
            lappend widths $width
        }
    }
    return [list $rows [tcl::mathfunc::max {*}$widths]]
}

# ----------------------------------------------------------------------------
# Free places
# ----------------------------------------------------------------------------
# Rows beside the macros are cut into pieces at one height, so the islands
# take rows by height, with the orientation of that height.
set spare_row_orients [dict create]
foreach row [$spare_block getRows] {
    dict set spare_row_orients [[$row getBBox] yMin] [$row getOrient]
}
set spare_rows_db [lsort -integer -index 1 [lmap y [dict keys $spare_row_orients] {list [dict get $spare_row_orients $y] $y}]]
set spare_first_row [lindex [$spare_block getRows] 0]
set spare_row_height [expr {[[$spare_first_row getBBox] yMax] - [[$spare_first_row getBBox] yMin]}]
set spare_site_width [[$spare_first_row getSite] getWidth]
set spare_taken {}

proc spare_overlaps {box boxes} {
    lassign $box x1 y1 x2 y2
    foreach other $boxes {
        lassign $other a1 b1 a2 b2
        if {$x1 < $a2 && $x2 > $a1 && $y1 < $b2 && $y2 > $b1} {
            return 1
        }
    }
    return 0
}

# Index of the row whose bottom edge is nearest to y, and the island's box
# from that row with its lower left corner on the site grid
proc spare_box {x y width rows} {
    global spare_rows_db spare_row_height spare_site_width spare_core
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $spare_rows_db]} {incr index} {
        set distance [expr {abs([lindex $spare_rows_db $index 1] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    if {$best + $rows > [llength $spare_rows_db]} {
        return ""
    }
    set origin [$spare_core xMin]
    set x_low  [expr {$origin + (($x - $width / 2 - $origin) / $spare_site_width) * $spare_site_width}]
    set y_low  [lindex $spare_rows_db $best 1]
    set box [list $x_low $y_low [expr {$x_low + $width}] [expr {$y_low + $rows * $spare_row_height}]]
    if {[lindex $box 0] < [$spare_core xMin] || [lindex $box 2] > [$spare_core xMax] ||
        [lindex $box 3] > [$spare_core yMax]} {
        return ""
    }
    return [list $best $box]
}

proc spare_free {x y width rows} {
    global spare_forbidden spare_taken
    set found [spare_box $x $y $width $rows]
    if {$found eq ""} {
        return ""
    }
    set box [lindex $found 1]
    set margin [spare_um $::env(SPARE_ISLAND_SPACE)]
    set wide [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
                   [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]]
    if {[spare_overlaps $box $spare_forbidden] || [spare_overlaps $wide $spare_taken]} {
        return ""
    }
    return $found
}

# ----------------------------------------------------------------------------
# Island builder
# ----------------------------------------------------------------------------
# The spare flops take the clock and reset nets of a core register
set spare_reference ""
foreach inst [$spare_block getInsts] {
    if {[string match $::env(SPARE_REFERENCE) [spare_name $inst]]} {
        set spare_reference $inst
        break
    }
}
if {$spare_reference eq ""} {
    error "spares: no register matches $::env(SPARE_REFERENCE)"
}
set spare_clock_net [[$spare_reference findITerm CLK] getNet]
set spare_reset_net [[$spare_reference findITerm RESET_B] getNet]
set spare_scan_net  [[$spare_block findBTerm scan_en] getNet]
puts "spares: clock [$spare_clock_net getName], reset [$spare_reset_net getName]"
set spare_count [dict create]
set spare_islands 0

proc spare_island {name kind row_index box masters} {
    global spare_block spare_rows_db spare_row_height spare_taken spare_clock_net spare_reset_net spare_scan_net spare_count
    set clock_gate [spare_setting SPARE_CLOCK_GATE]
    set db [ord::get_db]
    set tie_master [$db findMaster $::env(SPARE_TIE)]
    set ties [expr {([spare_tied_inputs $masters] + 7) / 8}]
    set all [concat $masters [lrepeat $ties $::env(SPARE_TIE)]]
    lassign [spare_rows $all] rows width

    # Cells in rows from the island's lower left corner
    set cells {}
    set index 0
    for {set row 0} {$row < [llength $rows]} {incr row} {
        lassign [lindex $spare_rows_db [expr {$row_index + $row}]] orient y
        set x [lindex $box 0]
        foreach master_name [lindex $rows $row] {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $spare_block $master [format "spare_%s_%s_%d" $name [string map {sg13g2_ ""} $master_name] $index]]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set x [expr {$x + [$master getWidth]}]
            lappend cells $inst
            dict incr spare_count $master_name
            incr index
        }
    }

    # Outputs on nets of their own, so that no view carries a pin on no
    # net. A flop's Q is left to the scan chain.
    if {[spare_setting SPARE_OUTPUT_NETS] eq "1"} {
        foreach inst $cells {
            if {[[$inst getMaster] getName] eq $::env(SPARE_TIE)} continue
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "OUTPUT" || [$iterm getNet] ne "NULL"} continue
                if {[[$inst getMaster] getName] eq $::env(SPARE_FLOP) && [$mterm getName] eq "Q"} continue
                $iterm connect [odb::dbNet_create $spare_block "[$inst getName]_[$mterm getName]"]
            }
        }
    }

    # Inputs tied low, eight to a tie cell; flops and the clock gate on the
    # core clock
    set tie_nets {}
    set loads 0
    foreach inst $cells {
        set master_name [[$inst getMaster] getName]
        if {$master_name eq $::env(SPARE_TIE)} {
            set net [odb::dbNet_create $spare_block "[$inst getName]_low"]
            [$inst findITerm L_LO] connect $net
            lappend tie_nets $net
            $inst setDoNotTouch 1
        }
    }
    set tie_index 0
    foreach inst $cells {
        set master_name [[$inst getMaster] getName]
        if {$master_name eq $::env(SPARE_TIE)} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set pin [$mterm getName]
            if {$master_name eq $::env(SPARE_FLOP)} {
                switch $pin {
                    CLK     { $iterm connect $spare_clock_net; continue }
                    RESET_B { $iterm connect $spare_reset_net; continue }
                    SCE     { $iterm connect $spare_scan_net; continue }
                    D       {}
                    default { continue }
                }
            }
            if {$master_name eq $clock_gate && $pin eq "CLK"} {
                $iterm connect $spare_clock_net
                continue
            }
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
            $iterm connect [lindex $tie_nets [expr {$tie_index / 8}]]
            incr tie_index
        }
        if {$master_name ne $::env(SPARE_FLOP)} {
            $inst setDoNotTouch 1
        }
    }
    lappend spare_taken $box
    return [llength $cells]
}

# ----------------------------------------------------------------------------
# Lattice islands
# ----------------------------------------------------------------------------
set spare_pitch_x [spare_um $::env(SPARE_PITCH_X)]
set spare_pitch_y [spare_um $::env(SPARE_PITCH_Y)]
set spare_lattice [spare_contents lattice]
lassign [spare_rows [concat $spare_lattice [lrepeat [expr {([spare_tied_inputs $spare_lattice] + 7) / 8}] $::env(SPARE_TIE)]]] \
    spare_lattice_rows spare_lattice_width
set spare_dropped 0
set spare_cells 0
set column 0
for {set x [expr {[$spare_core xMin] + $spare_pitch_x / 2}]} {$x < [$spare_core xMax]} {incr x $spare_pitch_x} {
    set line 0
    for {set y [expr {[$spare_core yMin] + $spare_pitch_y / 2}]} {$y < [$spare_core yMax]} {incr y $spare_pitch_y} {
        # Nearest free place north or south within half a pitch
        set found ""
        for {set step 0} {$step * $spare_row_height <= $spare_pitch_y / 2 && $found eq ""} {incr step} {
            foreach sign {1 -1} {
                set centre [expr {$y + $sign * $step * $spare_row_height}]
                set found [spare_free $x $centre $spare_lattice_width [llength $spare_lattice_rows]]
                if {$found ne ""} break
            }
        }
        if {$found eq ""} {
            incr spare_dropped
        } else {
            incr spare_cells [spare_island [format "c%02dr%d" $column $line] lattice {*}$found $spare_lattice]
            incr spare_islands
        }
        incr line
    }
    incr column
}
puts "spares: $spare_islands lattice islands, $spare_dropped lattice points dropped"

# ----------------------------------------------------------------------------
# Stack islands
# ----------------------------------------------------------------------------
# The lattice points over the coefficient stacks find no place within half a
# pitch, so a row of islands at SPARE_EDGE_PITCH stands along the north edge
# of each region named in SPARE_EDGE_REGIONS, for the registers in the
# channels below.
set spare_edge_pitch [spare_um $::env(SPARE_EDGE_PITCH)]
set spare_lattice_height [expr {[llength $spare_lattice_rows] * $spare_row_height}]
foreach name $::env(SPARE_EDGE_REGIONS) {
    set group [$spare_block findGroup unit_$name]
    if {$group eq "NULL"} {
        error "spares: no region $name"
    }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set index 0
    for {set x [expr {[$box xMin] + $spare_edge_pitch / 2}]} {$x < [$box xMax]} {incr x $spare_edge_pitch} {
        set found ""
        set base [expr {[$box yMax] + $spare_lattice_height / 2}]
        for {set step 0} {$step < 10 && $found eq ""} {incr step} {
            set found [spare_free $x [expr {$base + $step * $spare_row_height}] $spare_lattice_width [llength $spare_lattice_rows]]
        }
        if {$found eq ""} {
            incr spare_dropped
            continue
        }
        incr spare_cells [spare_island [format "%s_%d" $name $index] lattice {*}$found $spare_lattice]
        incr spare_islands
        incr index
    }
}
puts "spares: $spare_islands islands with the stack rows, $spare_dropped places dropped"

# ----------------------------------------------------------------------------
# Control islands
# ----------------------------------------------------------------------------
# At the centre of each control unit's cells after the first placement, or
# the nearest free place to it
foreach unit $::env(SPARE_CONTROL_UNITS) {
    set name     [lindex $unit 0]
    set patterns [lrange $unit 1 end]
    set spare_control [spare_contents control $name]
    lassign [spare_rows [concat $spare_control [lrepeat [expr {([spare_tied_inputs $spare_control] + 7) / 8}] $::env(SPARE_TIE)]]] \
        spare_control_rows spare_control_width
    set sum_x 0.0
    set sum_y 0.0
    set members 0
    foreach inst [$spare_block getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        set plain [spare_name $inst]
        foreach pattern $patterns {
            if {[string match $pattern $plain]} {
                set box [$inst getBBox]
                set sum_x [expr {$sum_x + [$box xCenter]}]
                set sum_y [expr {$sum_y + [$box yCenter]}]
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        error "spares: no cell of control unit $name"
    }
    set centre_x [expr {round($sum_x / $members)}]
    set centre_y [expr {round($sum_y / $members)}]
    set found ""
    set step [spare_um 5]
    for {set radius 0} {$radius <= [spare_um 200] && $found eq ""} {incr radius $step} {
        foreach {dx dy} [list 0 $radius 0 -$radius $radius 0 -$radius 0 $radius $radius -$radius -$radius $radius -$radius -$radius $radius] {
            set found [spare_free [expr {$centre_x + $dx}] [expr {$centre_y + $dy}] $spare_control_width [llength $spare_control_rows]]
            if {$found ne ""} break
        }
    }
    if {$found eq ""} {
        error "spares: no free place for the control island of $name"
    }
    incr spare_cells [spare_island $name control {*}$found $spare_control]
    incr spare_islands
    puts [format "spares: control island %s of %d cells at (%.1f, %.1f) um" $name $members \
        [expr {[lindex $found 1 0] / double($spare_dbu)}] [expr {[lindex $found 1 1] / double($spare_dbu)}]]
}

global_connect
set spare_area 0.0
dict for {master_name count} $spare_count {
    set master [[ord::get_db] findMaster $master_name]
    set spare_area [expr {$spare_area + $count * [$master getWidth] * [$master getHeight] / double($spare_dbu) / $spare_dbu}]
}
puts [format "spares: %d islands, %d cells, %.1f um2 (%s)" $spare_islands $spare_cells $spare_area \
    [join [lmap {name count} $spare_count {format "%s %d" [string map {sg13g2_ ""} $name] $count}] {, }]]

# ============================================================================
# place.tcl - global placement, scan stitch, repair and legalization
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_db $flow_dir/floorplan.odb
set_wire_values
read_sdc $::env(FLOW_SDC)
read_level_sdc [file rootname [file tail $::env(FLOW_SDC)]]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Every sample port has a register beside it. The register on each such port,
# through buffers, joins a region along the port's edge that reaches
# PORT_REGISTER_DEPTH into the core and as far past the outer pins, and the
# placements keep it there. The port buffers join it once they stand.

# Registers whose D or Q pin the port reaches through buffers alone
proc port_registers {bterm} {
    set found {}
    set seen {}
    set pending [list [$bterm getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || $net in $seen} continue
        lappend seen $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isSequential]} {
                if {$pin in {D Q}} {
                    lappend found $inst
                }
            } elseif {[string match sg13g2_buf_* [master_of $inst]] || [string match sg13g2_dlygate* [master_of $inst]]} {
                foreach other [$inst getITerms] {
                    if {[[$other getMTerm] getSigType] eq "SIGNAL"} {
                        lappend pending [$other getNet]
                    }
                }
            }
        }
    }
    return $found
}

# The die edge that a port's pin stands on
proc port_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    set distances [dict create \
        west  [expr {[$box xMin] - [$die xMin]}] east  [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    lindex [lsort -stride 2 -index 1 -integer $distances] 0
}

set port_edges [dict create]
foreach bterm [$block getBTerms] {
    foreach pattern $::env(PORT_REGISTER_PORTS) {
        if {[string match $pattern [$bterm getName]]} {
            dict lappend port_edges [port_edge $bterm] $bterm
            break
        }
    }
}

set core  [$block getCoreArea]
set depth [expr {round($::env(PORT_REGISTER_DEPTH) * $dbu)}]
set port_groups [dict create]
set grouped 0
dict for {edge bterms} $port_edges {
    set xs {}
    set ys {}
    foreach bterm $bterms {
        lappend xs [[$bterm getBBox] xCenter]
        lappend ys [[$bterm getBBox] yCenter]
    }
    set low_x  [expr {max([$core xMin], [tcl::mathfunc::min {*}$xs] - $depth)}]
    set high_x [expr {min([$core xMax], [tcl::mathfunc::max {*}$xs] + $depth)}]
    set low_y  [expr {max([$core yMin], [tcl::mathfunc::min {*}$ys] - $depth)}]
    set high_y [expr {min([$core yMax], [tcl::mathfunc::max {*}$ys] + $depth)}]
    switch $edge {
        north { set low_y  [expr {[$core yMax] - $depth}] }
        south { set high_y [expr {[$core yMin] + $depth}] }
        west  { set high_x [expr {[$core xMin] + $depth}] }
        east  { set low_x  [expr {[$core xMax] - $depth}] }
    }
    set region [odb::dbRegion_create $block port_registers_$edge]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $low_x $low_y $high_x $high_y
    set group [odb::dbGroup_create $region port_registers_$edge]
    dict set port_groups $edge $group
    foreach bterm $bterms {
        foreach inst [port_registers $bterm] {
            if {[$inst getGroup] ne "NULL"} continue
            $group addInst $inst
            incr grouped
        }
    }
}
puts "place: $grouped port registers in regions along [join [dict keys $port_edges] {, }]"

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------
if {[info exists ::env(UNIT_REGIONS)] && $::env(UNIT_REGIONS) ne ""} {
    source [file join [file dirname [info script]] regions.tcl]
}

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
global_placement -density $::env(PLACE_DENSITY)
if {[info exists ::env(UNIT_REGIONS)] && $::env(UNIT_REGIONS) ne ""} {
    release_unit_guides
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The islands are fixed before the chains are stitched, so their flops join
# the chains by location.
if {[info exists ::env(SPARE_MIX)] && $::env(SPARE_MIX) ne ""} {
    source [file join [file dirname [info script]] spares.tcl]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
scan_stitch_chains
scan_enable_tree

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Chains are stitched first, since the scan outputs take their last flops
# only then. The buffers of the sample ports join the regions of their
# registers.
buffer_ports -buffer_cell $::env(PORT_BUFFER)
dict for {edge bterms} $port_edges {
    foreach bterm $bterms {
        foreach iterm [[$bterm getNet] getITerms] {
            if {[master_of [$iterm getInst]] eq $::env(PORT_BUFFER)} {
                [dict get $port_groups $edge] addInst [$iterm getInst]
            }
        }
    }
}

# buffer_ports leaves out clock inputs, inputs under case analysis and outputs
# that the case analysis holds constant, such as gated scan outputs. These get
# their buffer here, unless one is there already. The port net is then put
# under dont_touch, which keeps the buffer and leaves its other net to the
# repairs. Cells of the clock mux are under dont_touch, which also locks their
# nets, so that is lifted for the insertion alone.
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set listed 0
    foreach pattern $::env(HAND_BUFFERED_PORTS) {
        incr listed [string match $pattern $port]
    }
    if {!$listed} continue
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] == 1 && [master_of [[lindex $iterms 0] getInst]] eq $::env(PORT_BUFFER)} continue

    set locked {}
    foreach iterm $iterms {
        if {[[$iterm getInst] isDoNotTouch]} {
            lappend locked [$iterm getInst]
            [$iterm getInst] setDoNotTouch 0
        }
    }
    set box [$bterm getBBox]
    insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell $::env(PORT_BUFFER) \
        -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
        -buffer_name port_buffer -net_name port_net
    foreach inst $locked {
        $inst setDoNotTouch 1
    }
    [$bterm getNet] setDoNotTouch 1
    puts "place: $port buffered by hand"
}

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

# ============================================================================
# setup.tcl - libraries, wire values and stage helpers
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
    read_liberty $lib
}

source [file join [file dirname [info script]] level_sdc.tcl]

set flow_dir $::env(FLOW_DIR)
set top      $::env(TOP)

# ----------------------------------------------------------------------------
# Stage helpers
# ----------------------------------------------------------------------------
# Layer values need a design, and the routing layers its tracks, so they are
# set once the floorplan stands.
proc set_wire_values {} {
    source $::env(RC_SETTINGS)
    set_dont_use $::env(LAYOUT_DONT_USE)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Each stage leaves its database, a DEF for the open tools and the netlist.
proc save_stage {name} {
    global flow_dir
    write_db      $flow_dir/$name.odb
    write_def     $flow_dir/$name.def
    write_verilog $flow_dir/$name.v
}

# Names of the flat netlist keep their hierarchy with an escaped divider in
# the database (u_core\/u_banks); patterns are written with plain ones.
proc plain_name {object} {
    string map {\\/ /} [$object getName]
}

# Macros of one master whose instance names match a pattern, in name order
proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [plain_name $inst]]} {
            lappend found [list [plain_name $inst] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Takes away the unit regions of the names given, with their groups
proc release_units {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set group [$block findGroup unit_$name]
        if {$group eq "NULL"} {
            error "no unit region $name to release"
        }
        set region [$group getRegion]
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
    if {[llength $names] > 0} {
        puts "unit regions [join $names {, }] released"
    }
}

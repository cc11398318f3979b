# ============================================================================
# check_views.tcl - read-back of the hand-off views
# ============================================================================
set top       $::env(TOP)
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(VIEWS_CHECK_DIR)
set step      $::env(CHECK_STEP)
file mkdir $check_dir

# Inputs may be replaced by faulty copies.
proc view {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set mode [view MODE ""]

set lef_file     [view CHECK_LEF $views_dir/$top.lef]
set netlist_file [view CHECK_NETLIST $views_dir/$top.v]
set sdc_file     [view CHECK_SDC $views_dir/${top}_$mode.sdc]

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "views-check: FAIL $message"
}

proc finish {what} {
    global failures
    if {$failures > 0} {
        error "views-check: $failures findings in $what"
    }
    puts "views-check: $what passed"
}

# Port declarations of the netlist as {direction msb lsb name}
proc netlist_declarations {file} {
    set stream [open $file]
    set found {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
            lappend found [list $direction $msb $lsb $name]
        } elseif {[llength $found] && [regexp {^\s*wire\M} $line]} {
            break
        }
    }
    close $stream
    return $found
}

# Ports as {name direction}, one for each bit
proc bit_ports {declarations} {
    set ports {}
    foreach declaration $declarations {
        lassign $declaration direction msb lsb name
        if {$msb eq ""} {
            lappend ports [list $name $direction]
            continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            lappend ports [list "$name\[$bit\]" $direction]
        }
    }
    return $ports
}

# Two lists of {name direction} must agree.
proc compare_pins {what reference found} {
    set expected [dict create {*}[concat {*}$reference]]
    set seen     [dict create {*}[concat {*}$found]]
    dict for {name direction} $expected {
        if {![dict exists $seen $name]} {
            fail "$what lacks $direction pin $name"
        } elseif {[dict get $seen $name] ne $direction} {
            fail "$what has pin $name as [dict get $seen $name], the netlist as $direction"
        }
    }
    dict for {name direction} $seen {
        if {![dict exists $expected $name]} {
            fail "$what has pin $name, which the netlist lacks"
        }
    }
    puts "views-check: $what has [dict size $seen] pins"
}

# ----------------------------------------------------------------------------
# Abstract and timing models of one mode
# ----------------------------------------------------------------------------
# The block is placed as a macro in a small top whose ports are its own, and
# linked against the abstract and the models of both corners.
if {$step eq "abstract"} {
    set corners {slow fast}
    set declarations [netlist_declarations $netlist_file]
    set netlist [bit_ports $declarations]
    if {![llength $netlist]} {
        fail "no ports found in $netlist_file"
    }

    read_lef $::env(TECH_LEF)
    read_lef $lef_file
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $views_dir/${top}_${mode}_$corner.lib
    }

    # Abstract
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        fail "the abstract has no macro $top"
        finish "abstract of $mode"
    }
    if {[$master getType] ne "BLOCK"} {
        fail "the macro is of class [$master getType], not BLOCK"
    }
    set width  [$master getWidth]
    set height [$master getHeight]
    set signal_pins {}
    set supply_pins {}
    set layers_used {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set on_edge 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict set layers_used [[$box getTechLayer] getName] 1
                if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height} {
                    set on_edge 1
                }
            }
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supply_pins $name [$mterm getSigType]
        } else {
            lappend signal_pins [list $name [string tolower [$mterm getIoType]]]
            if {!$on_edge} {
                fail "pin $name of the abstract is off the edge"
            }
        }
    }
    foreach box [$master getObstructions] {
        dict set layers_used [[$box getTechLayer] getName] 1
    }
    compare_pins abstract $netlist $signal_pins
    foreach {name use} {VDD POWER VSS GROUND} {
        if {![dict exists $supply_pins $name] || [dict get $supply_pins $name] ne $use} {
            fail "the abstract has no $use pin $name"
        }
    }

    # The chip grid keeps the highest metal to itself.
    set highest ""
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            set highest [$layer getName]
        }
    }
    if {[dict exists $layers_used $highest]} {
        fail "the abstract uses $highest"
    }
    set scale [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "views-check: abstract %g by %g um, supply pins %s, layers %s" \
        [expr {$width / double($scale)}] [expr {$height / double($scale)}] \
        [join [dict keys $supply_pins]] [join [lsort [dict keys $layers_used]]]]

    # Models
    set untimed {}
    foreach corner $corners {
        set library ${top}_${mode}_$corner
        set cell [get_lib_cells -quiet $library/$top]
        if {$cell eq ""} {
            fail "$library has no cell $top"
            continue
        }
        compare_pins $library $netlist [lmap pin [get_lib_pins $library/$top/*] {
            list [get_name $pin] [get_property $pin direction]
        }]
        set timed {}
        foreach arcs [$cell timing_arc_sets] {
            dict set timed [get_name [$arcs from]] 1
            dict set timed [get_name [$arcs to]] 1
        }
        dict set untimed $corner [lsort -dictionary [lmap port $netlist {
            expr {[dict exists $timed [lindex $port 0]] ? [continue] : [lindex $port 0]}
        }]]
    }
    if {[dict get $untimed slow] ne [dict get $untimed fast]} {
        fail "the corners of $mode time different pins"
    }
    puts "views-check: $mode leaves untimed: [join [dict get $untimed slow]]"

    # Small top
    set module ${top}_top
    set lines {}
    set connections {}
    foreach declaration $declarations {
        lassign $declaration direction msb lsb name
        lappend lines "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
        lappend connections ".$name\($name\)"
    }
    set stream [open $check_dir/$module.v w]
    puts $stream "module $module ([join [lmap declaration $declarations {lindex $declaration 3}] {, }]);"
    puts $stream [join $lines \n]
    puts $stream "  $top u_block ([join $connections {, }]);"
    puts $stream endmodule
    close $stream

    read_verilog $check_dir/$module.v
    link_design $module
    foreach pin [get_pins u_block/*] {
        if {[get_nets -quiet -of_objects $pin] eq ""} {
            fail "pin [get_name $pin] of the placed block is on no net"
        }
    }

    # Clock to output must be shorter at the fast corner than at the slow one
    # for every output that the model times.
    set clocks {}
    foreach arcs [[get_lib_cells ${top}_${mode}_slow/$top] timing_arc_sets] {
        if {[$arcs role] eq "Reg Clk to Q"} {
            dict set clocks [get_name [$arcs from]] 1
        }
    }
    foreach clock [dict keys $clocks] {
        create_clock -name $clock -period 10 [get_ports $clock]
    }
    set compared 0
    foreach port [get_ports -quiet * -filter "direction == output"] {
        set arrival {}
        foreach corner $corners {
            set ends [find_timing_paths -unconstrained -path_delay max -corner $corner -to $port]
            if {[llength $ends]} {
                dict set arrival $corner [get_property [lindex $ends 0] arrival]
            }
        }
        if {[dict size $arrival] == 0} continue
        incr compared
        if {[dict size $arrival] != 2 || [dict get $arrival fast] >= [dict get $arrival slow]} {
            fail "output [get_name $port] arrives at $arrival"
        }
    }
    puts "views-check: $mode clock to output shorter at the fast corner on $compared outputs"
    finish "abstract and models of $mode"
}

# ----------------------------------------------------------------------------
# Constraints on the netlist and parasitics of one corner
# ----------------------------------------------------------------------------
if {$step eq "timing"} {
    set corner $::env(CORNER)
    switch $corner {
        slow    { set libs [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)] }
        fast    { set libs [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)] }
        default { error "views-check: unknown corner $corner" }
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog $netlist_file
    link_design $top
    read_spef $views_dir/${top}_$corner.spef
    read_sdc $sdc_file

    # Every endpoint constrained and every port timed
    with_output_to_variable findings {check_setup -verbose}
    if {[string trim $findings] ne ""} {
        puts $findings
        fail "check_setup is not clean in $mode at $corner"
    }

    # A driver without parasitics may only be a pin that drives nothing. A
    # pin on no net must be a spare's, and none is allowed where the level
    # puts spare outputs on nets of their own (SPARE_OUTPUT_NETS).
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set own_nets [expr {[info exists ::env(SPARE_OUTPUT_NETS)] && $::env(SPARE_OUTPUT_NETS) eq "1"}]
    set dangling 0
    set netless {}
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
        if {$pin eq ""} {
            fail "no parasitics for driver $name"
        } elseif {$net in {"" NULL}} {
            lappend netless $name
            if {$own_nets || ![string match spare_* $name]} {
                fail "driver $name is on no net"
            }
        } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            fail "no parasitics for driver $name"
        } else {
            incr dangling
        }
    }
    if {![regexp {Found 0 partially unannotated} $annotation]} {
        fail "some drivers are partly without parasitics in $corner"
    }

    set report $check_dir/timing_${mode}_$corner.rpt
    report_checks -path_delay max -group_path_count 5 -format end > $report
    report_checks -path_delay min -group_path_count 5 -format end >> $report
    report_checks -path_delay max >> $report
    report_checks -path_delay min >> $report
    puts [format "views-check: %-6s %-4s setup WNS %7.3f ns, hold WNS %7.3f ns, %d cells, %d drivers that drive nothing, %d outputs on no net" \
        $mode $corner [worst_slack -max] [worst_slack -min] [llength [get_cells *]] $dangling [llength $netless]]
    finish "constraints of $mode at $corner"
}

# ----------------------------------------------------------------------------
# Netlist with physical cells and supply pins
# ----------------------------------------------------------------------------
if {$step eq "physical"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)] {
        read_liberty $lib
    }
    read_verilog [view CHECK_PHYSICAL $views_dir/${top}_physical.v]
    link_design $top
    set block [ord::get_db_block]

    # Ports are those of the plain netlist and the two supplies.
    set ports {}
    foreach bterm [$block getBTerms] {
        lappend ports [list [$bterm getName] [string tolower [$bterm getIoType]]]
    }
    compare_pins "netlist with physical cells" \
        [concat [bit_ports [netlist_declarations $netlist_file]] {{VDD inout} {VSS inout}}] $ports

    # Cells other than fill, decap, tap and end cells are those of the plain
    # netlist, and every supply pin is on a net.
    set physical 0
    set logical 0
    set floating 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            incr physical
        } else {
            incr logical
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr floating
            }
        }
    }
    set plain 0
    set stream [open $netlist_file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^ [A-Za-z_]\S* \S+ +\(} $line]} {
            incr plain
        }
    }
    close $stream
    if {$logical != $plain} {
        fail "$logical cells besides the physical ones, the plain netlist has $plain"
    }
    if {$floating > 0} {
        fail "$floating supply pins on no net"
    }
    puts "views-check: netlist with $physical physical and $logical other cells, every supply pin on a net"
    finish "netlist with physical cells"
}

if {$step ni {abstract timing physical}} {
    error "views-check: unknown step $step"
}

# ============================================================================
# power_shift.tcl - power and supply drop of the final layout in shift
# ============================================================================
set flow_dir  $::env(FLOW_DIR)
set top       $::env(TOP)
set power_dir $::env(POWER_SHIFT_DIR)
set activity  $::env(POWER_SHIFT_ACTIVITY)
set scope     $::env(POWER_SHIFT_SCOPE)
set supply    $::env(SUPPLY_TYP)
file mkdir $power_dir

if {![file isfile $activity]} {
    error "power-shift: no activity file $activity"
}

# ----------------------------------------------------------------------------
# Typical corner in mode shift
# ----------------------------------------------------------------------------
# The typical views are read alone, since a second library of the same cells
# keeps the pins and functions of the first.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib [concat $::env(LIB_TYP) $::env(MACRO_LIBS_TYP)] {
    read_liberty $lib
}

read_db $flow_dir/final/$top.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
set annotated_min_pct 95
set period_tolerance  0.01
set drop_max_pct      $::env(DROP_SHIFT_MAX_PCT)
set power_max_mw      $::env(POWER_SHIFT_MAX_MW)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The typical corner reads the nominal extraction from the stage after
# routing.
read_spef $::env(EXTRACTED_DIR)/nominal.spef

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
set failures 0

proc verdict {ok text} {
    global failures
    puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} {
        incr failures
    }
}

proc file_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

set saif [file_text $activity]
if {![regexp {\(TIMESCALE 1 ps\)} $saif] || ![regexp {\(DURATION ([0-9]+)\)} $saif - duration]
        || $duration == 0} {
    error "power-shift: $activity gives no duration in ps"
}
set window_ns [expr {$duration / 1000.0}]
set start [string first "(INSTANCE [lindex [split $scope /] end]" $saif]
if {$start < 0} {
    error "power-shift: $activity has no instance $scope"
}

# read_saif matches none of the flat netlist's names, whose hierarchy is part
# of the name (u_core\/u_banks\/...), so the toggles of each net of the file
# are set on every pin of that net instead. A net that is unknown for part of
# the window keeps the rates of its known part.
set record {\(((?:\\.|[^\s()\\])+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX ([0-9]+)\) \(TC ([0-9]+)\)\)}
set toggles_of {}
set unknown_nets 0
set missing_nets 0
foreach {- name low high unknown toggles} [regexp -all -inline -start $start $record $saif] {
    regsub -all {\\(.)} $name {\1} name
    dict set toggles_of $name [list $toggles $unknown]
    if {$unknown > 0} {
        incr unknown_nets
    }
    if {$unknown == $duration} continue
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        incr missing_nets
        continue
    }
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] > 0} {
        set_power_activity -pins $pins -density [expr {$toggles / ($window_ns - $unknown / 1000.0)}] \
            -duty [expr {double($high) / ($low + $high)}]
    }
}
puts [format "power-shift: %d nets read over %.1f ns, %d of them unknown for part of it, %d not in the layout" \
    [dict size $toggles_of] $window_ns $unknown_nets $missing_nets]

report_activity_annotation > $power_dir/annotation.rpt
set annotated 0
set unannotated 0
foreach {source count} [file_text $power_dir/annotation.rpt] {
    if {$source eq "unannotated"} {
        set unannotated $count
    } else {
        incr annotated $count
    }
}
set annotated_pct [expr {$annotated + $unannotated > 0 ? 100.0 * $annotated / ($annotated + $unannotated) : 0.0}]
verdict [expr {$annotated_pct >= $annotated_min_pct}] \
    [format "%-9s %-6s %5.1f %% of %d pins (at least %d %%)" \
        activity pins $annotated_pct [expr {$annotated + $unannotated}] $annotated_min_pct]

# clk_core, the clock of most registers, must run at the period of the SDC.
set core_net [[[[ord::get_db_block] findInst u_clock_mux/u_clk_out] findITerm X] getNet]
set core_name [string map {\\/ /} [$core_net getName]]
set core_record [expr {[dict exists $toggles_of $core_name] ? [dict get $toggles_of $core_name] : ""}]
set sdc_period [get_property [get_clocks clk_core] period]
if {$core_record eq ""} {
    verdict 0 [format "%-9s %-6s no activity of the net %s" activity clock $core_name]
} else {
    lassign $core_record toggles unknown
    set run_period [expr {$toggles > 0 ? 2.0 * $window_ns / $toggles : 0.0}]
    verdict [expr {abs($run_period - $sdc_period) <= $period_tolerance * $sdc_period && $unknown == 0}] \
        [format "%-9s %-6s clk_core at %.3f ns (%d toggles, %d ps unknown), the SDC's period %.3f ns" \
            activity clock $run_period $toggles $unknown $sdc_period]
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
report_power -digits 4 > $power_dir/power.rpt
report_power -highest_power_instances 20 > $power_dir/instances.rpt

set groups {}
foreach line [split [file_text $power_dir/power.rpt] \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line - group internal switching leakage total]} {
        dict set groups $group [list $internal $switching $leakage $total]
    }
}
if {![dict exists $groups Total]} {
    error "power-shift: no total in the power report"
}

foreach group {Clock Sequential Combinational Macro Pad Total} {
    lassign [dict get $groups $group] internal switching leakage total
    puts [format "power-shift: %-13s internal %8.3f, switching %8.3f, leakage %7.4f, total %8.3f mW" \
        $group [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
set power_mw [expr {[lindex [dict get $groups Total] 3] * 1e3}]
if {$power_max_mw eq ""} {
    verdict 1 [format "%-9s %-6s %.2f mW over %.1f ns in shift at the typical corner, no limit" \
        power total $power_mw $window_ns]
} else {
    verdict [expr {$power_mw <= $power_max_mw}] \
        [format "%-9s %-6s %.2f mW over %.1f ns in shift at the typical corner (at most %s)" \
            power total $power_mw $window_ns $power_max_mw]
}

# ----------------------------------------------------------------------------
# Supply drop
# ----------------------------------------------------------------------------
# The TopMetal1 straps are held at the supply, as the chip grid feeds them,
# so the drop is that of the block alone.
foreach net {VDD VSS} level [list $supply 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $level
    set voltages $power_dir/$net.voltage.csv
    file delete $voltages
    analyze_power_grid -net $net -source_type FULL -voltage_file $voltages

    set worst 0.0
    set where ""
    set count 0
    foreach line [split [file_text $voltages] \n] {
        set fields [split $line ,]
        set volts [string trim [lindex $fields end]]
        if {![string is double -strict $volts]} continue
        incr count
        set drop [expr {abs($volts - $level)}]
        if {$drop > $worst} {
            set worst $drop
            set where [format "%s (%.2f, %.2f)" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
        }
    }
    set drop_pct [expr {100.0 * $worst / $supply}]
    verdict [expr {$count > 0 && $drop_pct <= $drop_max_pct}] \
        [format "%-9s %-6s %.4f %% (at most %s), %.2f mV at %s, %d pins" \
            drop $net $drop_pct $drop_max_pct [expr {$worst * 1e3}] $where $count]
}

if {$failures > 0} {
    puts "power-shift: $failures of the figures failed"
    exit 1
}
puts "power-shift: every figure is within its limit"

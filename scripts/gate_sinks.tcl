# ============================================================================
# gate_sinks.tcl - registers behind each clock gate of a layout
# ============================================================================
read_db $::env(GATE_SINKS_DB)
set block [ord::get_db_block]
set out [open $::env(GATE_SINKS_OUT) w]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_lgcp_1"} continue
    set gate [string map {\\ {}} [$inst getName]]
    if {[string match u_clock_mux/* $gate] || [string match spare_* $gate]} continue

    # Through the buffers of the gate's own tree
    set pending [list [[$inst findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set sink [$iterm getInst]
            set master [[$sink getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                foreach pin [$sink getITerms] {
                    if {[$pin isOutputSignal]} {
                        lappend pending [$pin getNet]
                    }
                }
                continue
            }
            puts $out "$gate\t[string map {\\ {}} [$sink getName]]\t$master"
        }
    }
}
close $out
puts "gate_sinks: wrote $::env(GATE_SINKS_OUT)"

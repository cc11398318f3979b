# ============================================================================
# pdn.tcl - power grid
# ============================================================================
# Metal1 rails under the rows, TopMetal1 straps up the strip as the supply
# pins of the block, and Metal5 straps along each macro across its Metal4
# supply pins. TopMetal2 is left to the chip grid.

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Metal5 runs along the rails, so the rails reach TopMetal1 through via
# stacks at every crossing. Metal5 straps in the rows would sit on those
# stacks, which is why they are kept to the macros.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_TM1_WIDTH) \
    -pitch $::env(STRAP_TM1_PITCH) -offset $::env(STRAP_TM1_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The macros' supply pins run up their full height on Metal4, but VDDARRAY!
# covers only the lowest 18.9 um of a flipped coefficient macro. The first
# VDD strap lies 2.78 um above the lower edge of every macro, and the pitch of
# 37.8 um puts two or more VDD straps across the VDDARRAY! pins of the others.
define_pdn_grid -name macros -macro -default -halo 0 -starts_with POWER
add_pdn_stripe -grid macros -layer Metal5 -width $::env(STRAP_M5_WIDTH) \
    -pitch $::env(STRAP_M5_PITCH) -offset $::env(STRAP_M5_OFFSET)
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every instance's supply pins must be on their nets, and every net whole.
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

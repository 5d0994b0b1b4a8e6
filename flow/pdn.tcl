# Porrima power grid

# connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid, with M7 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# A level whose SRAMs draw more sets a closer pitch of the M5 and M6 straps (PDN_STRAP_PITCH); the M7 straps stay, since they are the supply pins.
set strap_pitch 5.4
if {[info exists ::env(PDN_STRAP_PITCH)] && $::env(PDN_STRAP_PITCH) ne ""} {
    set strap_pitch $::env(PDN_STRAP_PITCH)
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
# The M6 offset (PDN_M6_OFFSET) keeps the top VSS strap inside the core at that pitch, since the M7 straps reach
# the furthest M6 strap, and one outside the core would lengthen the supply pins.
set m6_offset 0.513
if {[info exists ::env(PDN_M6_OFFSET)] && $::env(PDN_M6_OFFSET) ne ""} {
    set m6_offset $::env(PDN_M6_OFFSET)
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts out, because the default arrays break the cut spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM supply pins, horizontal on M4 inside each macro
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid sram -layers {M4 M5}

# Power grid

set stage pdn
source $::env(PROJECT_ROOT)/flow/setup.tcl

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid with its M9 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 and M7 run at 5.4 um, half the pitch of the 900 MHz grade. At 1 GHz the baseline (run 26) dropped 2.87% on VSS
# and 2.81% on VDD at SS, the worst nodes at the SRAMs (18 mV against 12 mV for the worst cell), whose 16.7 x 21.6 um
# outline the straps at 10.8 um crossed with only one or two stacks of each net. At 5.4 um the same currents dropped
# a quarter less (run 37), at 20% of M7's tracks and 11% of M6's.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
# M8 and M9 run at the 5.4 um pitch of M6 and M7 and carry the current from the bumps across the block. Their width
# is near the layers' 2 um limit, and the spacing of 1.1 um clears the 1 um rule of wide metal.
# In a column of abutted slots the M9 straps stop at the core, so that no strap meets the copy above or below it.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0 -extend_to_boundary
if {$part(power.m9_to_edges)} {
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0 -extend_to_boundary
} else {
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
}

# Vias
# The default V6 and V8 arrays break the cut spacing rules, so their cut pitch is given.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Feed each SRAM from M6 down through M5 straps of its own over its M4 supply stripes
# At the core's M5 pitch only three straps of a net cross each stripe, and the SRAM fell 3.1% at SS, against 1.6%
# for the cells around it. A 1.08 um pitch puts fifteen straps of each net across the macro.
define_pdn_grid -name sram -macro -cells {fakeram7_128x64} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT)

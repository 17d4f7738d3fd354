# Top power grid

# Connect supplies, the SRAMs' and the heads' too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps, with each rail's bumps every 50 um on M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $PDN_M5_PITCH -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $PDN_M6_PITCH -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch $PDN_M7_PITCH -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing [expr {$PDN_M8_PITCH / 2 - 1.6}] -pitch $PDN_M8_PITCH -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing [expr {$PDN_BUMP_PITCH / 2 - 1.6}] -pitch $PDN_BUMP_PITCH -offset 12.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $PDN_M6_M7_CUT_PITCH
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $PDN_M8_M9_CUT_PITCH

# Feed each head at its M6 straps from the M7 straps above it
define_pdn_grid -name heads -macro -cells $HEAD_CELL -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid heads -layers {M6 M7} -cut_pitch $PDN_M6_M7_CUT_PITCH

# Cross the SRAMs' M4 supply pins with M5 straps, at twice the density of the core's, since the banks draw the
# most current for their area and their rows dropped furthest (2.3% on VDD with straps every 5.4 um)
define_pdn_grid -name srams -macro -cells $SRAM_CELLS -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch $PDN_SRAM_M5_PITCH -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

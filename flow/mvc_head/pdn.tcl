# Head power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps up to M6, which the top feeds
define_pdn_grid -name head -voltage_domains CORE -pins $PDN_TOP_LAYER
add_pdn_stripe -grid head -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid head -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid head -layer M5 -width 0.12 -spacing 0.072 -pitch $PDN_M5_PITCH -offset 0.3
add_pdn_stripe -grid head -layer M6 -width 0.288 -spacing 0.096 -pitch $PDN_M6_PITCH -offset 0.513
add_pdn_connect -grid head -layers {M1 M2}
add_pdn_connect -grid head -layers {M2 M5}
add_pdn_connect -grid head -layers {M5 M6}

pdngen

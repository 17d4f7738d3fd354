# Placement stage

# Read the level's settings and design
set flow_dir [file dirname [file normalize [info script]]]
set level_dir [file join $flow_dir $::env(LEVEL)]
set out_dir $::env(BUILD_DIR)
source [file join $level_dir settings.tcl]
set input_db [file join $out_dir floorplan.odb]
source [file join $flow_dir common read_design.tcl]

# Place, stitch and repair
source [file join $level_dir place.tcl]

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_wns
report_tns
report_worst_slack -max
report_design_area

# Save
write_db [file join $out_dir place.odb]
write_def [file join $out_dir place.def]
write_verilog [file join $out_dir place.v]
write_sdc [file join $out_dir place.sdc]

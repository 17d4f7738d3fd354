# Finishing stage

# Read the level's settings and the routed design (or its ECO, as FINISH_SOURCE names) at both corners
set flow_dir [file dirname [file normalize [info script]]]
set level_dir [file join $flow_dir $::env(LEVEL)]
set out_dir $::env(BUILD_DIR)
source [file join $level_dir settings.tcl]
set input_db [file join $out_dir [expr {[info exists ::env(FINISH_SOURCE)] ? $::env(FINISH_SOURCE) : "route"}].odb]
set ::clock_tree_built 1
source [file join $flow_dir common read_corners.tcl]
source [file join $flow_dir common report_stage.tcl]
set_propagated_clock [all_clocks]
add_shift_scene

# Fill the rows with fillers of each threshold, since a gap takes the implant of its neighbours
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Save the final layout and netlist before extraction, which drops the router's patches
write_db [file join $out_dir final.odb]
write_def [file join $out_dir final.def]
write_verilog -remove_cells {TAPCELL* FILLER*} [file join $out_dir final.v]

# Extract, write and time the parasitics
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef [file join $out_dir final.spef]
read_spef [file join $out_dir final.spef]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -scenes slow
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -scenes fast
report_stage final
write_sdc [file join $out_dir final.sdc]

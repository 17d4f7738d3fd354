# Clock tree stage

# Read the level's settings and the placed design at both corners
set flow_dir [file dirname [file normalize [info script]]]
set level_dir [file join $flow_dir $::env(LEVEL)]
set out_dir $::env(BUILD_DIR)
source [file join $level_dir settings.tcl]
set input_db [file join $out_dir place.odb]
source [file join $flow_dir common read_corners.tcl]
source [file join $flow_dir common report_stage.tcl]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER

# Build the trees
source [file join $level_dir cts.tcl]

# Time the ports against the built trees, with scan shift at the fast corner
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
add_shift_scene
estimate_parasitics -placement
report_stage "tree built"

# Repair slew and load, setup at the slow corner, then hold at both and in shift. Setup repair keeps the
# synthesized logic and pin order, so that the netlist stays provable register by register against the RTL.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $CTS_SETUP_MARGIN -skip_pin_swap
repair_timing -hold -hold_margin $CTS_HOLD_MARGIN
detailed_placement
check_placement -verbose
global_connect

# Report and save
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -scenes slow
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -scenes fast
report_stage cts
write_db [file join $out_dir cts.odb]
write_def [file join $out_dir cts.def]
write_sdc [file join $out_dir cts.sdc]

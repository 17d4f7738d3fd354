# Routing stage

# Read the level's settings and the design with its trees at both corners
set flow_dir [file dirname [file normalize [info script]]]
set level_dir [file join $flow_dir $::env(LEVEL)]
set out_dir $::env(BUILD_DIR)
source [file join $level_dir settings.tcl]
set input_db [file join $out_dir cts.odb]
set ::clock_tree_built 1
source [file join $flow_dir common read_corners.tcl]
source [file join $flow_dir common report_stage.tcl]
set_propagated_clock [all_clocks]
add_shift_scene

# Route globally, failing on overflow
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
source [file join $level_dir route.tcl]
global_route -congestion_report_file [file join $out_dir congestion.rpt]
estimate_parasitics -global_routing
report_stage "global route"

# Repair on the global routes, keeping the synthesized logic, and route the changes again
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $ROUTE_SETUP_MARGIN -skip_pin_swap
repair_timing -hold -hold_margin $ROUTE_HOLD_MARGIN

# Repair the trees of inputs that every mode holds by case analysis. The timing repairs since the clock tree
# stage rebuffer them with small cells, and pass by their slew while the inputs are held.
if {[info exists HELD_INPUTS_REPAIRED]} {
  unset_case_analysis [get_ports $HELD_INPUTS_REPAIRED]
  repair_design -slew_margin 15 -cap_margin 15
  set_case_analysis 0 [get_ports $HELD_INPUTS_REPAIRED]
}
detailed_placement
check_placement -verbose
global_connect
global_route
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -scenes slow
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -scenes fast
report_stage "global route repaired"
write_db [file join $out_dir global_route.odb]

# Route in detail
detailed_route \
  -output_drc [file join $out_dir route_drc.rpt] \
  -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER \
  -droute_end_iter $ROUTE_END_ITERATION

# Save before extraction, which drops the router's patches
write_db [file join $out_dir route.odb]
write_def [file join $out_dir route.def]

# Timing view stage, one corner a session

# Read the level's settings and the layout at this corner alone
set flow_dir [file dirname [file normalize [info script]]]
set level_dir [file join $flow_dir $::env(LEVEL)]
set out_dir $::env(BUILD_DIR)
source [file join $level_dir settings.tcl]
set source_stage $::env(ABSTRACT_SOURCE)
set input_db [file join $out_dir $source_stage.odb]
set corner $::env(CORNERS)
set short [dict get {slow ss typical tt fast ff} $corner]

# Leave the drivers and the video mux's case analysis out of the constraints, so that both video clocks have arcs
set timing_view 1
set ::clock_tree_built [expr {$source_stage ne "place"}]
source [file join $flow_dir common read_corners.tcl]

# Parasitics of the routed layout, or estimates of the placed one
if {$source_stage eq "place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
  write_spef [file join $out_dir view_$short.spef]
  read_spef [file join $out_dir view_$short.spef]
}

# Write the view, and the outline with the slow one
write_timing_model -library_name ${DESIGN_NAME}_$short -cell_name $DESIGN_NAME [file join $out_dir ${DESIGN_NAME}_$short.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $out_dir $DESIGN_NAME.lef]
}
puts "views: wrote ${DESIGN_NAME}_$short.lib from $source_stage"

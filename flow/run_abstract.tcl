# Abstract stage

# Read the level's settings and design
set flow_dir [file dirname [file normalize [info script]]]
set level_dir [file join $flow_dir $::env(LEVEL)]
set out_dir $::env(BUILD_DIR)
source [file join $level_dir settings.tcl]
set input_db [file join $out_dir $::env(ABSTRACT_SOURCE).odb]
source [file join $flow_dir common read_design.tcl]

# Write the block's outline, pins and blockages
write_abstract_lef -bloat_occupied_layers [file join $out_dir $DESIGN_NAME.lef]

# Write the slow-corner timing view
estimate_parasitics -placement
write_timing_model -library_name ${DESIGN_NAME}_ss [file join $out_dir ${DESIGN_NAME}_ss.lib]

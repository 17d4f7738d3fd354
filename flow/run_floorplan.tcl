# Floorplan stage

# Read the level's settings and design
set flow_dir [file dirname [file normalize [info script]]]
set level_dir [file join $flow_dir $::env(LEVEL)]
set out_dir $::env(BUILD_DIR)
source [file join $level_dir settings.tcl]
source [file join $flow_dir common read_design.tcl]

# Build the floorplan, scan flops, pins and grid
source [file join $level_dir floorplan.tcl]
set scan_step swap
source [file join $level_dir scan.tcl]
source [file join $level_dir pins.tcl]
source [file join $level_dir pdn.tcl]

# Report and save
report_design_area
write_db [file join $out_dir floorplan.odb]
write_def [file join $out_dir floorplan.def]
write_sdc [file join $out_dir floorplan.sdc]

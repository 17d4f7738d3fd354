# Head placement

# Place without timing, for the scan order
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
global_placement -density $PLACE_DENSITY
set scan_step stitch
source [file join $level_dir scan.tcl]

# Place for timing and routes
set gpl_args [list -skip_initial_place -density $PLACE_DENSITY]
if {$GPL_TIMING_DRIVEN} {
  lappend gpl_args -timing_driven
}
if {$GPL_ROUTABILITY_DRIVEN} {
  lappend gpl_args -routability_driven
}
global_placement {*}$gpl_args

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

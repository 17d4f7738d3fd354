# ECO stage: repair the routed layout on its extracted parasitics and route the changes

# Read the level's settings and the routed design at both corners, with scan shift
set flow_dir [file dirname [file normalize [info script]]]
set level_dir [file join $flow_dir $::env(LEVEL)]
set out_dir $::env(BUILD_DIR)
source [file join $level_dir settings.tcl]
set input_db [file join $out_dir route.odb]
set ::clock_tree_built 1
source [file join $flow_dir common read_corners.tcl]
source [file join $flow_dir common report_stage.tcl]
set_propagated_clock [all_clocks]
add_shift_scene
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
source [file join $level_dir eco.tcl]

# Extraction drops the router's patches from the database, so the parasitics come from a session of their own:
# ECO_PHASE=extract writes them and stops, and the repair session reads them onto the routed database.
set spef [file join $out_dir eco_extracted.spef]
if {$::env(ECO_PHASE) eq "extract"} {
  extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
  write_spef $spef
  puts "eco: extracted parasitics written"
  exit
}
read_spef $spef
report_stage "routed, extracted"

# A hold miss under the margin, a setup miss, or a slew, capacitance or fanout miss calls for repairs
proc open_misses {} {
  set misses 0
  foreach kind {slew capacitance fanout} {
    incr misses [sta::max_${kind}_violation_count]
  }
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "eco: %d limit misses, worst hold %.2f ps, worst setup %.2f ps" $misses $hold $setup]
  return [expr {$misses > 0 || $hold < $::ECO_HOLD_MARGIN || $setup < 0}]
}

set block [ord::get_db_block]
if {![open_misses]} {
  puts "eco: nothing to repair"
  file copy -force $input_db [file join $out_dir eco.odb]
  file copy -force [file join $out_dir route.def] [file join $out_dir eco.def]
  exit
}

# Remember every instance's master and place, so that the nets of new, resized and moved cells are known afterwards
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Keep every cell where it is, so that legalizing moves only what the repairs add or resize
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Repair on the extracted parasitics, within the global routes
global_route -start_incremental
# Ports that the main mode holds by case analysis are freed for this repair, which otherwise passes their nets by
unset_case_analysis [get_ports $ECO_HELD_PORTS]
repair_design -slew_margin $ECO_SLEW_MARGIN -cap_margin $ECO_SLEW_MARGIN
foreach {port value} $ECO_HELD_VALUES {
  set_case_analysis $value [get_ports $port]
}
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN
repair_timing -setup -setup_margin 0 -skip_pin_swap
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Take the wires off every net with a new, resized or moved cell, and route those nets again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets touched by the repairs are routed again"
global_connect
global_route -end_incremental
detailed_route \
  -output_drc [file join $out_dir eco_drc.rpt] \
  -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER \
  -droute_end_iter $ROUTE_END_ITERATION

# Save before any extraction, which would drop the router's patches; the finishing stage times the result
write_db [file join $out_dir eco.odb]
write_def [file join $out_dir eco.def]

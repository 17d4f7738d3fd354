# Functional ECO of the head on its frozen routed database

# Read the level's settings and the frozen routed design at both corners, with scan shift
set flow_dir [file dirname [file normalize [info script]]]
set level_dir [file join $flow_dir $::env(LEVEL)]
set out_dir $::env(BUILD_DIR)
source [file join $level_dir settings.tcl]
set input_db $::env(ECO_START)
set ::clock_tree_built 1
source [file join $flow_dir common read_corners.tcl]
source [file join $flow_dir common report_stage.tcl]
set_propagated_clock [all_clocks]
add_shift_scene
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
source [file join $level_dir eco.tcl]
report_stage "frozen"

set db [ord::get_db]
set block [ord::get_db_block]

# Remember each clock net's wire, so that the branches that routing moves are known afterwards
proc wire_signature {wire} {
  set items {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend items [$wire getOpcode $index] [$wire getData $index]
  }
  return [join $items ,]
}
set clock_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    dict set clock_wires [$net getName] [wire_signature [$net getWire]]
  }
}

# Remember every instance's master and place, so that new, resized and moved cells are known afterwards
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Apply the generated edits
set ::eco_new {}
set ::eco_near {}
set ::eco_touched {}
proc eco_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 40 "eco: no instance $name"
  }
  return $inst
}
proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 41 "eco: no net $name"
  }
  return $net
}
proc eco_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 42 "eco: no cell $master_name"
  }
  odb::dbInst_create $::block $master $name
  lappend ::eco_new $name
}
proc eco_net {name} {
  odb::dbNet_create $::block $name
}
proc eco_connect {inst_name pin net_name} {
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  $iterm connect [eco_find_net $net_name]
}
proc eco_rewire {inst_name pin net_name} {
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::eco_touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [eco_find_net $net_name]
}
proc eco_near {inst_name peer_name} {
  dict set ::eco_near $inst_name $peer_name
}
source $::env(ECO_PATCH)
puts "eco: [llength $::eco_new] cells added, [dict size $::eco_touched] register inputs moved to new logic"

# Remove the cells that the edits left without loads, and the nets left without pins
proc output_loads {inst} {
  set loads 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
  return [list $outputs $loads]
}
set removed {}
set candidates [lmap inst [$block getInsts] {$inst getName}]
while {[llength $candidates] > 0} {
  set next {}
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]} {
      continue
    }
    lassign [output_loads $inst] outputs loads
    if {$outputs == 0 || $loads > 0} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $nets {
      dict set ::eco_touched [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend next [[$driver getInst] getName]
      }
    }
  }
  set candidates [lsort -unique $next]
}
set emptied 0
foreach name [dict keys $::eco_touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset ::eco_touched $name
    incr emptied
  }
}
puts "eco: [llength $removed] cells without loads removed, $emptied nets without pins removed"
set stream [open [file join $out_dir eco_removed.txt] w]
puts $stream [join [lsort $removed] "\n"]
close $stream

# Place each new cell at the middle of the placed cells it connects to, repeating until a cone is placed
# from its placed inputs and outputs inward
proc neighbour_middle {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set unplaced $::eco_new
for {set pass 0} {$pass < 50 && [llength $unplaced] > 0} {incr pass} {
  set left {}
  foreach name $unplaced {
    set inst [$block findInst $name]
    if {[dict exists $::eco_near $name]} {
      set place [[$block findInst [dict get $::eco_near $name]] getLocation]
    } else {
      set place [neighbour_middle $inst]
    }
    if {$place eq {}} {
      lappend left $name
      continue
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  utl::error FLW 43 "eco: [llength $unplaced] new cells connect to no placed cell"
}

# Keep every frozen cell where it is, so that legalizing moves only the new ones
set new_names {}
foreach name $::eco_new {
  dict set new_names $name 1
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
estimate_parasitics -placement
report_stage "edited, placed"

# Repair within the global routes, with the frozen cells still held
global_route -start_incremental
unset_case_analysis [get_ports $ECO_HELD_PORTS]
repair_design -slew_margin $ECO_SLEW_MARGIN -cap_margin $ECO_SLEW_MARGIN
foreach {port value} $ECO_HELD_VALUES {
  set_case_analysis $value [get_ports $port]
}
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN -skip_pin_swap
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Take the wires off every net with a new, resized or moved cell or a changed pin, and route those nets again
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::eco_touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $::eco_touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $::eco_touched] nets touched, $rerouted of them had wires, routed again"
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_stage "edited, global route"
set drc_report [file join $out_dir route_drc.rpt]
detailed_route \
  -output_drc $drc_report \
  -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER \
  -droute_end_iter $ROUTE_END_ITERATION

# Route again, from new global routes, every net that a violation still names, frozen nets included, since the
# router leaves a violation between a held net and a new one where neither can move within its window
proc violation_nets {report} {
  set names {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend names $name
        }
      }
    }
  }
  close $stream
  return [lsort -unique $names]
}
for {set round 1} {$round <= $ECO_ROUTE_ROUNDS} {incr round} {
  set names [violation_nets $drc_report]
  if {[llength $names] == 0} {
    break
  }
  puts "eco: routing round $round takes the wires off [llength $names] nets with violations: [join $names {, }]"
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::eco_touched $name 1
  }
  global_route -end_incremental
  detailed_route \
    -output_drc $drc_report \
    -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER \
    -droute_end_iter $ROUTE_END_ITERATION
}
set left [llength [violation_nets $drc_report]]
puts "figures: eco routing violations left $left"
if {$left > 0} {
  utl::error FLW 44 "eco: routing violations remain on $left nets after $ECO_ROUTE_ROUNDS rounds, see $drc_report"
}

# Take the leaf buffers of the clock branches that routing moved to the fastest threshold. The router moves trunks
# and leaves beside the changed nets, which made one branch of the core clock up to 7 ps later, past the tree's
# window. The cells keep their footprint and pins, so no wire changes.
set swapped {}
dict for {name signature} $clock_wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [wire_signature [$net getWire]] eq $signature} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }

  # Take only leaf buffers, which drive registers, so that the rest of the tree keeps its timing
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    continue
  }
  set inst [$driver getInst]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(BUF|CKINV|INV)\S*_ASAP7_75t_(R|L)$} $master_name]} {
    continue
  }
  set fast [$db findMaster [regsub {_(R|L)$} $master_name _SL]]
  if {$fast eq "NULL"} {
    continue
  }
  $inst swapMaster $fast
  lappend swapped [$inst getName]
}
puts "eco: [llength $swapped] leaf buffers of moved clock branches take the fastest threshold: [join [lsort $swapped] {, }]"
set stream [open [file join $out_dir eco_clock_swaps.txt] w]
puts $stream [join [lsort $swapped] "\n"]
close $stream

# Count what changed against the frozen database
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master place
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$place ne [$inst getLocation]} {
    incr moved
  }
}
puts "figures: eco cells added $added, removed [llength $removed], resized $resized, moved $moved"

# Save before any extraction, which would drop the router's patches; the finishing stage times the result
write_db [file join $out_dir route.odb]
write_def [file join $out_dir route.def]

# Top routing

# Keep a quarter of every layer free, as the kit's flow does
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER 0.25

# Keep vias off the descriptor table's pin column, so that each pin is entered on M4 from the channel.
# Its pins lie 24 nm from the macro's own M4 supply stripes, and the M4 patch of a via on a pin reaches the stripe.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $DESC_CELL} {
    continue
  }
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "R0" ? [$box xMin] : [$box xMax]}]
  foreach layer {M3 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$edge - round(0.1 * $dbu)}] [$box yMin] \
      [expr {$edge + round(0.2 * $dbu)}] [$box yMax]
  }
  puts "route: vias kept off the pin column of [$inst getName]"
}

# Repair margins on the global routes
set ROUTE_SETUP_MARGIN 5
# Hold repair on the global routes keeps 15 ps, since extraction reads the pass-through inputs up to 14 ps worse.
set ROUTE_HOLD_MARGIN 15
set ROUTE_END_ITERATION 64

# Top pins

# Put ingress, clocks, resets and test ports on the north edge
set_io_pin_constraint -pin_names [get_ports $PIN_NORTH] -region top:*

# Put the frame-store bus on both side edges of the north strip, and APB on the west edge below it
set strip_bottom [expr {$core_top - $NORTH_STRIP_HEIGHT}]
set_io_pin_constraint -pin_names [get_ports $PIN_STRIP_WEST] -region left:$strip_bottom-$core_top
set_io_pin_constraint -pin_names [get_ports $PIN_EAST] -region right:$strip_bottom-$core_top
set_io_pin_constraint -pin_names [get_ports $PIN_WEST] -region left:$head_top-$strip_bottom

# Put each head's video outputs on the south edge under the head
set index 0
foreach head $heads {
  set box [$head getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  set_io_pin_constraint -pin_names [get_ports video${index}_*] -region bottom:$left-$right
  incr index
}

place_pins \
  -hor_layers $IO_PLACER_H \
  -ver_layers $IO_PLACER_V \
  -min_distance $PIN_MIN_DISTANCE_TRACKS \
  -min_distance_in_tracks \
  -corner_avoidance 1.0

# Head pins

# Put the video outputs south and every port to the top north
set south_ports [get_ports $PIN_GROUPS_SOUTH]
set north_ports [get_ports $PIN_GROUPS_NORTH]
set_io_pin_constraint -pin_names $south_ports -region bottom:*
set_io_pin_constraint -pin_names $north_ports -region top:*
puts "pins: [llength $north_ports] north, [llength $south_ports] south"

# Keep each interface group together
foreach group {lb_* {list_* commit_open frame_announce} ring_wr_ptr* ring_sof_* ring_rd_ptr* font_* label_* reg_* video_data*} {
  set_io_pin_constraint -pin_names [get_ports $group] -group
}

place_pins \
  -hor_layers $IO_PLACER_H \
  -ver_layers $IO_PLACER_V \
  -min_distance $PIN_MIN_DISTANCE_TRACKS \
  -min_distance_in_tracks \
  -corner_avoidance 1.0

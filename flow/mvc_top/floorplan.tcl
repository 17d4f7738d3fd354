# Top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Instances of a master, sorted by name
proc insts_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach item [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

# Size of a master in microns
proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Fix a macro with its lower left corner at x y, on the site grid and the M4 tracks
proc fix_macro {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {round($y / 0.048) * 0.048}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-40s %-6s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

lassign [master_size $HEAD_CELL] head_width head_height
lassign [master_size $BANK_CELL] bank_width bank_height
lassign [master_size $FONT_CELL] font_width font_height
lassign [master_size $LABEL_CELL] label_width label_height
lassign [master_size $DESC_CELL] desc_width desc_height

# Derive the core from the head row and the west column stack
set head_row_width [expr {4 * $head_width + 3 * $HEAD_CHANNEL}]
set column_width [expr {$font_width + 2 * $MACRO_HALO_X + $COLUMN_CHANNEL + max($label_width, $desc_width)}]
set bank_row_width [expr {$column_width + 8 * $MACRO_HALO_X + 4 * (2 * $bank_width + $PAIR_CHANNEL_MIN)}]
set core_width [expr {ceil(max($head_row_width, $bank_row_width) / 0.054) * 0.054}]
set stack_height [expr {$HEAD_BAND + $head_height + $HEAD_GAP + 2 * $MACRO_HALO_Y + $font_height + $NORTH_STRIP_HEIGHT}]
set core_height [expr {ceil($stack_height / 0.27) * 0.27}]
set die_width [expr {$core_width + 2 * $CORE_MARGIN}]
set die_height [expr {$core_height + 2 * $CORE_MARGIN}]
puts [format "floorplan: head row %.2f um, bank row %.2f um, west stack %.2f um" \
  $head_row_width $bank_row_width $stack_height]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$CORE_MARGIN + $core_width}] [expr {$CORE_MARGIN + $core_height}]] \
  -site $PLACE_SITE
source $PLATFORM_DIR/openRoad/make_tracks.tcl

set core_left $CORE_MARGIN
set core_bottom $CORE_MARGIN
set core_right [expr {$CORE_MARGIN + $core_width}]
set core_top [expr {$CORE_MARGIN + $core_height}]

# Place the heads side by side on the south edge, in name order from west to east, over the band of port buffers
set heads [insts_of $HEAD_CELL]
set channel [expr {($core_width - 4 * $head_width) / 3}]
if {$channel >= 12.0} {
  error "floorplan: channels between heads would be $channel um"
}
set index 0
foreach head $heads {
  set x [expr {floor(($core_left + $index * ($head_width + $channel)) / $HEAD_GRID) * $HEAD_GRID}]
  fix_macro $head $x [expr {$core_bottom + $HEAD_BAND}] R0
  incr index
}
set head_top [expr {$core_bottom + $HEAD_BAND + $head_height}]

# Place the font on the west edge above the heads, pins facing east into the column
set font_bottom [expr {$head_top + $HEAD_GAP + $MACRO_HALO_Y}]
foreach font [insts_of $FONT_CELL] {
  fix_macro $font $core_left $font_bottom MY
}

# Place the descriptor table and label store across the column channel, pins facing west
set column_right [expr {$core_left + $column_width}]
set store_left [expr {$column_right - max($label_width, $desc_width)}]
foreach desc [insts_of $DESC_CELL] {
  fix_macro $desc $store_left $font_bottom R0
}
foreach label [insts_of $LABEL_CELL] {
  fix_macro $label $store_left [expr {$font_bottom + $desc_height + 2 * $MACRO_HALO_Y}] R0
}

# Pair banks h and h+4, which serve head h, pins facing a shared channel
set banks {}
foreach bank [insts_of $BANK_CELL] {
  set numbers [regexp -all -inline {\[(\d+)\\?\]} [$bank getName]]
  if {[llength $numbers] == 0} {
    error "floorplan: no bank number in [$bank getName]"
  }
  lappend banks [list [lindex $numbers end] $bank]
}
set banks [lsort -integer -index 0 $banks]
set bank_left [expr {$column_right + 2 * $MACRO_HALO_X}]
set pair_width [expr {($core_right - $bank_left - 6 * $MACRO_HALO_X) / 4}]
set bank_bottom [expr {$core_top - $NORTH_STRIP_HEIGHT - $MACRO_HALO_Y - $bank_height}]
puts [format "floorplan: pair channel %.2f um" [expr {$pair_width - 2 * $bank_width}]]
for {set pair 0} {$pair < 4} {incr pair} {
  set pair_left [expr {$bank_left + $pair * ($pair_width + 2 * $MACRO_HALO_X)}]
  fix_macro [lindex $banks $pair 1] $pair_left $bank_bottom MY
  fix_macro [lindex $banks [expr {$pair + 4}] 1] [expr {$pair_left + $pair_width - $bank_width}] $bank_bottom R0
}

# Cut rows under the halos and drop row pieces too short for taps
tapcell \
  -distance $TAPCELL_DISTANCE \
  -tapcell_master $TAP_CELL_NAME \
  -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_HALO_X \
  -halo_width_y $MACRO_HALO_Y \
  -row_min_width $TAP_ROW_MIN_WIDTH

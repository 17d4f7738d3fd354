# Head floorplan

# Sum the standard-cell area of the netlist, flops counted as their scan twins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[dict exists $SCAN_FLOP_MAP [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $SCAN_FLOP_MAP [$master getName]]]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Size the core to the start utilization at the fixed width
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $PLACE_SITE]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {floor(($DIE_WIDTH - 2 * $CORE_MARGIN) / $site_width) * $site_width}]
set core_height [expr {ceil($cell_area * 100.0 / $CORE_UTILIZATION / $core_width / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $CORE_MARGIN}]
puts [format "floorplan: cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $DIE_WIDTH $die_height]

initialize_floorplan \
  -die_area [list 0 0 $DIE_WIDTH $die_height] \
  -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$CORE_MARGIN + $core_width}] [expr {$CORE_MARGIN + $core_height}]] \
  -site $PLACE_SITE

# Make routing tracks
source $PLATFORM_DIR/openRoad/make_tracks.tcl

# Place taps and end caps
tapcell \
  -distance $TAPCELL_DISTANCE \
  -tapcell_master $TAP_CELL_NAME \
  -endcap_master $TAP_CELL_NAME

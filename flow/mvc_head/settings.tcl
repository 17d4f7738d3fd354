# mvc_head flow settings

# Design
set DESIGN_NAME mvc_head
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7
set SC_LEF [list \
  $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $PLATFORM_DIR/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set ADDITIONAL_LEFS {}
set LIB_FILES {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend LIB_FILES $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Floorplan
# The width comes from the top's bank row and the pins of the north edge (see the floorplan notes).
set CORE_UTILIZATION 58
set DIE_WIDTH 62.64
set CORE_MARGIN 1.08
set PLACE_SITE asap7sc7p5t
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAPCELL_DISTANCE 25

# Pins
set IO_PLACER_H M4
set IO_PLACER_V {M3 M5}
set PIN_MIN_DISTANCE_TRACKS 2
set PIN_GROUPS_NORTH {lb_* list_* commit_open frame_announce ring_* font_* label_* reg_* core_clk vclk_* scan_* core_rst_n video_rst_n test_mode}
set PIN_GROUPS_SOUTH {video_data* video_de video_hs video_vs}

# Power grid
set PDN_TOP_LAYER M6
set PDN_M5_PITCH 5.4
set PDN_M6_PITCH 5.4

# Scan
set SCAN_CHAIN_COUNT 4
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set SCAN_ENABLE_PORT scan_en
set SCAN_FLOP_MAP {}
foreach vt {R L SL} {
  foreach size {1 2 3} {
    dict set SCAN_FLOP_MAP DFFHQNx${size}_ASAP7_75t_$vt SDFHx${size}_ASAP7_75t_$vt
  }
}
set SCAN_LOCKUP_CELL DLLx1_ASAP7_75t_R
set SCAN_SYNC_FIRST_STAGE {[./]stage1(\$|_reg|\[|$)}
set SCAN_BAND_HEIGHT 8.0

# Placement
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6
set PLACE_DENSITY 0.68
set GPL_TIMING_DRIVEN 1
set GPL_ROUTABILITY_DRIVEN 1

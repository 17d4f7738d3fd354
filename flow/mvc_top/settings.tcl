# mvc_top flow settings

# Design
set DESIGN_NAME mvc_top
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7
set HEAD_DIR $::env(HEAD_BUILD_DIR)
set SC_LEF [list \
  $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $PLATFORM_DIR/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set SRAM_CELLS {fakeram_256x128 fakeram7_2048x39 fakeram7_256x32 fakeregfile_128x64}
set ADDITIONAL_LEFS [list $HEAD_DIR/mvc_head.lef]
set LIB_FILES [list $HEAD_DIR/mvc_head_ss.lib]
foreach cell $SRAM_CELLS {
  lappend ADDITIONAL_LEFS $PLATFORM_DIR/lef/$cell.lef
  lappend LIB_FILES $PLATFORM_DIR/lib/NLDM/$cell.lib
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend LIB_FILES $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Floorplan
set CORE_MARGIN 2.16
set PLACE_SITE asap7sc7p5t
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAPCELL_DISTANCE 25
# Row pieces under 14 um get no tap, so they are dropped, and channels under that width hold no cells.
set TAP_ROW_MIN_WIDTH 14
set HEAD_CELL mvc_head
set HEAD_CHANNEL 6.0
# Heads stand on a 0.432 um grid, the site width and the M3 and M5 pitches together, so that their pins lie on the top's tracks.
set HEAD_GRID 0.432
set HEAD_GAP 5.0
# The heads stand this far above the core's south edge, so that five rows under their halo hold the video port buffers.
# It is a multiple of the row pitch and the M4 pitch together.
set HEAD_BAND 6.48
set NORTH_STRIP_HEIGHT 30.0
set MACRO_HALO_X 2.0
set MACRO_HALO_Y 5.0
set COLUMN_CHANNEL 14.0
# Each pair's channel holds its registers and the SRAM hold buffers in 14 um of rows between the halos.
set PAIR_CHANNEL_MIN 18.0
set BANK_CELL fakeram_256x128
set FONT_CELL fakeram7_2048x39
set LABEL_CELL fakeram7_256x32
set DESC_CELL fakeregfile_128x64

# Pins
set IO_PLACER_H {M4 M6}
set IO_PLACER_V M5
set PIN_MIN_DISTANCE_TRACKS 2
set PIN_NORTH {ingress_* core_clk vclk_uhd vclk_hd scan_clk core_rst_n video_rst_n scan_in* scan_out* scan_en test_mode}
set PIN_WEST {apb_*}
set PIN_STRIP_WEST {xbus_in* xbus_clk}
set PIN_EAST {xbus_out*}

# Power grid
set PDN_M5_PITCH 5.4
set PDN_SRAM_M5_PITCH 2.7
set PDN_M6_PITCH 5.4
set PDN_M7_PITCH 10.8
# M8 carries power only, so its straps stand twice as dense as M9's bumps need: the east banks lie 22 um from the
# nearest VDD strap on M9 and reach it over M8
set PDN_M8_PITCH 12.5
set PDN_BUMP_PITCH 50.0
set PDN_M6_M7_CUT_PITCH 0.078
set PDN_M8_M9_CUT_PITCH 0.114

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
set SCAN_BAND_HEIGHT 12.0
# The pass-through flops take a chain of their own, the last, because xbus_clk has no timed relation to the other clocks.
set SCAN_OWN_CHAIN_ROOTS {u_xbus_mux}

# Placement
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set PLACE_DENSITY 0.60
set GPL_TIMING_DRIVEN 1
set GPL_ROUTABILITY_DRIVEN 1

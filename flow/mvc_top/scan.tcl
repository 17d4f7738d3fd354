# Top scan

source [file join $flow_dir common scan_procs.tcl]

# Swap flops after the floorplan, stitch after the first placement
if {$scan_step eq "swap"} {
  scan_swap_flops $SCAN_FLOP_MAP $SCAN_ENABLE_PORT
} else {
  scan_stitch_chains $SCAN_CHAIN_COUNT $SCAN_IN_PORT $SCAN_OUT_PORT [dict values $SCAN_FLOP_MAP] \
    $SCAN_LOCKUP_CELL $SCAN_SYNC_FIRST_STAGE $SCAN_BAND_HEIGHT $SCAN_OWN_CHAIN_ROOTS
}

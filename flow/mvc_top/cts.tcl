# Top clock trees

source [file join $flow_dir common clock_nets.tcl]
source [file join $flow_dir common clock_tuning.tcl]

# Put a buffer on every data port that switches. Ports held by case analysis keep their nets.
buffer_ports -inputs -outputs

# Repair the scan enable's buffer tree, the test mode's wire and the scan clock's wire to the heads and the test
# muxes, which the functional modes hold by case analysis and the repairs therefore pass by (the test mode's
# wire reached the core clock's test mux at 349 ps of slew against 320)
# Nets longer than 150 um get repeaters too: the heads' outputs that cross the die to the ingress missed the slew
# limit after routing (up to 344 ps against 320) with the slew margin alone.
unset_case_analysis [get_ports {scan_en scan_clk test_mode}]
repair_design -slew_margin 15 -cap_margin 15 -max_wire_length 150
set_case_analysis 0 [get_ports {scan_en scan_clk test_mode}]

# Take the SRAM clock pins off, so that the builder puts no macro tree ahead of the registers
set sram_clock_pins [detach_clock_pins $SRAM_CELLS {clk wclk rclk}]

# Build the trees from SLVT buffers, the heads' internal latency counted at their pins
set CTS_ROOT_BUFFER BUFx12f_ASAP7_75t_SL
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf $CTS_ROOT_BUFFER \
  -sink_clustering_size 24 \
  {*}[tool_cts_options 20]
buffer_bare_clock_nets $CTS_ROOT_BUFFER
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report where the builder left the heads' pins and the registers. A head's pin reads with its own tree, as its flops.
set head_clock_pins [get_pins u_head*/core_clk]
set core_registers [register_clock_pins core_clk]
set xbus_registers [register_clock_pins xbus_clk]
puts [format "clock: built, core_clk %.1f ps at the heads' pins and %.1f ps at the registers, xbus_clk %.1f ps" \
  [clock_mean_arrival core_clk $head_clock_pins slow] [clock_mean_arrival core_clk $core_registers slow] \
  [clock_mean_arrival xbus_clk $xbus_registers slow]]

# Delay the registers' branch behind the test clock mux and its copies, so that the registers lie one head tree
# (about 275 ps) behind the heads' pins. The builder leaves them about 40 ps closer than that.
set mux_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {u_core_mux[._]u_mux$} [$inst getName]]} {
    lappend mux_nets [[[$inst findITerm Y] getNet] getName]
  }
}
pad_clock_nets $mux_nets core_clk $core_registers 275 BUFx2_ASAP7_75t_R slow $head_clock_pins

# Delay the shared root until the heads' pins reach 265 ps at placement, which brings the registers to about
# 555 ps. Routing leaves the heads' pins about 5 ps later than placement estimates them (279.5 to 286.6 ps
# after routing with 277.9 at placement, against a window of 260 to 280). A BUFx2 on the root adds about 23 ps,
# more than the window leaves, so the last step takes a faster buffer.
set root_net [get_name [get_nets -of_objects [get_ports core_clk]]]
set head_pin_target 265
set arrival [pad_clock_nets $root_net core_clk $head_clock_pins $head_pin_target BUFx2_ASAP7_75t_R slow]
if {$arrival < $head_pin_target} {
  pad_clock_nets $root_net core_clk $head_clock_pins $head_pin_target BUFx2_ASAP7_75t_SL slow
}

# Delay the pass-through tree to 350 ps, to match the neighbour's flops
pad_clock_nets [get_name [get_nets -of_objects [get_ports xbus_clk]]] xbus_clk $xbus_registers 350 BUFx2_ASAP7_75t_R slow

# Balance scan_clk in shift at the fast corner. The heads take scan_clk at their own pins and reach their core
# registers through their own test muxes and trees, so every root of the top's own trees is delayed until its
# registers lie as far behind the start as the heads' registers do. The heads' views give their own latency.
set ::clock_tree_built 1
add_shift_scene
estimate_parasitics -placement
source [file join $HEAD_DIR clock_latency_ff.tcl]
set head_scan_pins [get_pins u_head*/scan_clk]
set latest 0.0
foreach pin $head_scan_pins {
  set latest [expr {max($latest, [clock_pin_arrival scan_clk $pin shift_fast])}]
}
foreach pin $head_scan_pins {
  pad_clock_pins [list $pin] scan_clk [list $pin] [expr {$latest - 3.0}] BUFx2_ASAP7_75t_R shift_fast
}
set head_scan_arrival [clock_mean_arrival scan_clk $head_scan_pins shift_fast]
set shift_target [expr {$head_scan_arrival + $HEAD_LATENCY(scan_clk)}]
puts [format "clock: scan_clk at the heads' pins %.1f ps, at their core registers about %.1f ps (fast corner)" \
  $head_scan_arrival $shift_target]
set apb_registers [register_clock_pins apb_clk]
foreach {root registers} [list u_core_mux $core_registers u_xbus_mux $xbus_registers u_apb_mux $apb_registers] {
  set loads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "${root}\[._\]u_mux\$" [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[clock_net_behind_buffers [$iterm getNet]] getName] eq "scan_clk"} {
        lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  pad_clock_pins $loads scan_clk $registers $shift_target BUFx2_ASAP7_75t_R shift_fast
}

# Keep the later repairs off the scan clock's nets, whose delays now set the balance in shift
set scan_clock_nets [port_clock_nets scan_clk]
foreach net $scan_clock_nets {
  $net setDoNotTouch 1
}
puts "clock: [llength $scan_clock_nets] nets of scan_clk kept from repair"

# Hang the SRAM clock pins beside the nearest leaf of their registers' tree, on strong buffers that make up for
# the long wire and the large clock pin
hang_clock_pins $sram_clock_pins BUFx12f_ASAP7_75t_SL

# Move the new cells to legal sites, then give each SRAM clock pin that lies more than 8 ps from the registers
# beside it the nearby leaf that brings it closest. The architecture allows 20 ps after routing.
detailed_placement
retune_hung_clock_pins {core_clk apb_clk} slow 8.0
detailed_placement

# Check each SRAM clock pin again from its buffer's legal site. A buffer set down on the macro can be legalized to the
# far side of it, and then drives a wire across the whole macro, so such a buffer is tried beside its pin instead.
foreach copy_name [lsort -dictionary [array names ::macro_clock_candidates]] {
  set copy [[ord::get_db_block] findInst $copy_name]
  estimate_parasitics -placement
  lassign [hung_gap $copy {core_clk apb_clk} slow] pin gap
  if {$gap eq "" || abs($gap) <= 8.0} {
    continue
  }
  set location [$copy getLocation]
  foreach iterm [[[$copy findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $copy} {
      set box [$iterm getBBox]
    }
  }
  $copy setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  detailed_placement
  estimate_parasitics -placement
  set trial [lindex [hung_gap $copy {core_clk apb_clk} slow] 1]
  if {abs($trial) < abs($gap)} {
    puts [format "clock: %s buffer moved beside its pin, %.1f ps from the registers beside it, %.1f before" $pin $trial $gap]
  } else {
    $copy setLocation {*}$location
    detailed_placement
    puts [format "clock: %s buffer kept, %.1f ps from the registers beside it, %.1f beside its pin" $pin $gap $trial]
  }
}
report_cts
puts [format "clock: tuned, core_clk %.1f ps at the heads' pins and %.1f ps at the registers, xbus_clk %.1f ps" \
  [clock_mean_arrival core_clk $head_clock_pins slow] [clock_mean_arrival core_clk $core_registers slow] \
  [clock_mean_arrival xbus_clk $xbus_registers slow]]

# Repair margins
set CTS_SETUP_MARGIN 15
# Every SRAM input needs 50 ps of hold at every corner, which its Liberty states.
set CTS_HOLD_MARGIN 12

# Top clock trees

source [file join $flow_dir common clock_nets.tcl]
source [file join $flow_dir common clock_tuning.tcl]

# Put a buffer on every data port that switches. Ports held by case analysis keep their nets.
buffer_ports -inputs -outputs

# Repair the scan enable's buffer tree, which every mode holds by case analysis and the repairs therefore pass by
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports scan_en]

# Take the buffers off the outputs that a head drives straight, since the head's own output buffer drives the port.
# A buffer there finds no row under the head and drags the video wires along the core margin.
set head_output_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set driver [[$bterm getNet] getFirstOutput]
  if {[$bterm getIoType] ne "OUTPUT" || $driver eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  set input [$buffer findITerm A]
  if {[regexp {^BUF} [[$buffer getMaster] getName]] && $input ne "NULL" && [[$input getNet] getFirstOutput] ne "NULL"
      && [[[[[$input getNet] getFirstOutput] getInst] getMaster] isBlock]} {
    lappend head_output_buffers [get_cells [$buffer getName]]
  }
}
puts "ports: [llength $head_output_buffers] output buffers behind the heads taken off"
if {[llength $head_output_buffers] > 0} {
  remove_buffers $head_output_buffers
}
detailed_placement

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

# Delay the shared root until the heads' pins reach 270 ps, which brings the registers to about 545 ps
pad_clock_nets [get_name [get_nets -of_objects [get_ports core_clk]]] core_clk $head_clock_pins 270 BUFx2_ASAP7_75t_R slow

# Delay the pass-through tree to 350 ps, to match the neighbour's flops
pad_clock_nets [get_name [get_nets -of_objects [get_ports xbus_clk]]] xbus_clk $xbus_registers 350 BUFx2_ASAP7_75t_R slow

# Balance scan_clk in shift at the fast corner. It reaches each root's test mux by its own way, and the shift
# port budgets count from the mean of all registers, which the core registers set.
set ::clock_tree_built 1
add_shift_scene
estimate_parasitics -placement
set apb_registers [register_clock_pins apb_clk]
set shift_target [clock_mean_arrival scan_clk $core_registers shift_fast]
foreach {root registers} [list u_xbus_mux $xbus_registers u_apb_mux $apb_registers] {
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

# Hang the SRAM clock pins beside the nearest leaf of their registers' tree, on strong buffers that make up for
# the long wire and the large clock pin
hang_clock_pins $sram_clock_pins BUFx12f_ASAP7_75t_SL

# Move the new cells to legal sites
detailed_placement
report_cts
puts [format "clock: tuned, core_clk %.1f ps at the heads' pins and %.1f ps at the registers, xbus_clk %.1f ps" \
  [clock_mean_arrival core_clk $head_clock_pins slow] [clock_mean_arrival core_clk $core_registers slow] \
  [clock_mean_arrival xbus_clk $xbus_registers slow]]

# Repair margins
set CTS_SETUP_MARGIN 15
# Every SRAM input needs 50 ps of hold at every corner, which its Liberty states.
set CTS_HOLD_MARGIN 12

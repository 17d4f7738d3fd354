# Head clock trees

# Put a buffer on every data port that switches. Ports held by case analysis keep their nets.
buffer_ports -inputs -outputs

# Repair the scan enable's buffer tree, which every mode holds by case analysis and the repairs therefore pass by
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Build core_clk and the muxed video clock from LVT buffers in clusters of 32 registers, which put the mean
# latency near 280 ps (clusters of 24 gave a ninth level and 320 ps)
set CTS_ROOT_BUFFER BUFx12f_ASAP7_75t_L
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf $CTS_ROOT_BUFFER \
  -sink_clustering_size 32 \
  {*}[tool_cts_options 20]

# Give a small clock net that the builder left bare a buffer of its own
source [file join $flow_dir common clock_nets.tcl]
buffer_bare_clock_nets $CTS_ROOT_BUFFER

# Move the new cells to legal sites
detailed_placement
report_cts

# Repair margins
set CTS_SETUP_MARGIN 15
# Hold is padded for the 4 to 6 ps that flat timing reads worse than the block alone.
set CTS_HOLD_MARGIN 12

# Top, scan shift mode

set constraints [file dirname [info script]]

# Scan clock, selected at every clock root of both levels
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

source $constraints/variation.sdc

# Scan clock at every root
set_case_analysis 1 [get_ports test_mode]
# Shift through the scan chains
set_case_analysis 1 [get_ports scan_en]
# The tester holds the functional clocks low while it shifts, and the heads take them raw.
set_case_analysis 0 [get_ports {core_clk vclk_uhd vclk_hd}]

source $constraints/environment.sdc
source /opt/signoff/sdc.tcl

# Scan chains and every other data port, at 40% of the scan period. The tester changes the inputs no sooner than
# 1 ns after each scan_clk edge, as the integration notes ask.
set scan_inputs [all_inputs]
set scan_inputs [delete_from_list $scan_inputs [get_ports {core_clk vclk_uhd vclk_hd apb_clk xbus_clk scan_clk test_mode scan_en core_rst_n apb_rst_n video_rst_n}]]
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max 4000 $scan_inputs
set_input_delay {*}$scan_clock -min 1000 $scan_inputs
set_output_delay {*}$scan_clock -max 4000 [all_outputs]
set_output_delay {*}$scan_clock -min 0 [all_outputs]

# Resets
# Every reset is asserted asynchronously and released through two-stage synchronisers, so 1 ns bounds it.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n video_rst_n}]
# An asynchronous reset has no hold relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n video_rst_n}]

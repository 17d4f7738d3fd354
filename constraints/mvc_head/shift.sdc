# Head, scan shift mode

set constraints [file dirname [info script]]

# Scan clock, selected at every clock root
source $constraints/scan_clock.sdc

source $constraints/variation.sdc

# Scan clock at every root
set_case_analysis 1 [get_ports test_mode]
# Shift through the scan chains
set_case_analysis 1 [get_ports scan_en]

# Leave the drivers out where a timing view is written.
if {![info exists timing_view]} {
    source $constraints/environment.sdc
}

source /opt/signoff/sdc.tcl

# Scan chains and every other data port, at 40% of the scan period
set scan_inputs [all_inputs]
set scan_inputs [delete_from_list $scan_inputs [get_ports {core_clk vclk_uhd vclk_hd scan_clk test_mode scan_en core_rst_n video_rst_n}]]
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max 4000 $scan_inputs
set_input_delay {*}$scan_clock -min 0 $scan_inputs
set_output_delay {*}$scan_clock -max 4000 [all_outputs]
set_output_delay {*}$scan_clock -min 0 [all_outputs]

# Resets
# Both resets are asserted asynchronously and released through two-stage synchronisers, so 1 ns bounds them.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n video_rst_n}]
# An asynchronous reset has no hold relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n video_rst_n}]

# Head ports

source /opt/signoff/sdc.tcl

# Core-side inputs, registered on both sides of the boundary
set core_inputs [get_ports {lb_req_credit lb_rsp_* ring_wr_ptr* ring_sof_* list_wr_* list_done_* list_ring_skip* font_req_grant font_rsp_* label_req_grant label_rsp_* reg_req_*}]
set core_clock [at_mean_arrival core_clk]
set_input_delay {*}$core_clock -max 600 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs

# Core-side outputs
set core_outputs [get_ports {lb_req_valid lb_req_ring* lb_req_addr* lb_req_tag* ring_rd_ptr* list_req_* commit_open frame_announce font_req_valid font_req_addr* label_req_valid label_req_addr* reg_rsp_*}]
set_output_delay {*}$core_clock -max 600 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Scan chains, timed like the core side until scan shift
set_input_delay {*}$core_clock -max 600 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 600 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# Video outputs, at half the period of the mode's video clock
set video_outputs [get_ports {video_data* video_de video_hs video_vs}]
set video_period [get_property [get_clocks $video_clock] period]
set_output_delay {*}[at_mean_arrival $video_clock] -max [expr {0.5 * $video_period}] $video_outputs
set_output_delay {*}[at_mean_arrival $video_clock] -min 0 $video_outputs

# Resets
# Both resets are asserted asynchronously and released through two-stage synchronisers, so one core period bounds them.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n video_rst_n}]
# An asynchronous reset has no hold relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n video_rst_n}]


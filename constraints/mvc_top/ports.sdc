# Top ports

source /opt/signoff/sdc.tcl

# Ingress from the scaler array
set ingress_inputs [get_ports {ingress_tdata* ingress_tvalid ingress_tlast ingress_tdest* ingress_tuser*}]
set ingress_outputs [get_ports {ingress_tready ingress_ring_ready* ingress_frame_start* ingress_frame_layout* ingress_frame_tag*}]
set core_clock [at_mean_arrival core_clk]
set_input_delay {*}$core_clock -max 450 $ingress_inputs
set_input_delay {*}$core_clock -min 0 $ingress_inputs
set_output_delay {*}$core_clock -max 450 $ingress_outputs
set_output_delay {*}$core_clock -min 0 $ingress_outputs

# APB4, at 40% of the APB period
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set apb_budget [expr {0.4 * [get_property [get_clocks apb_clk] period]}]
set apb_clock [at_mean_arrival apb_clk]
set_input_delay {*}$apb_clock -max $apb_budget $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max $apb_budget $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Frame-store pass-through
set xbus_clock [at_mean_arrival xbus_clk]
set_input_delay {*}$xbus_clock -max 500 [get_ports xbus_in*]
set_input_delay {*}$xbus_clock -min 0 [get_ports xbus_in*]
set_output_delay {*}$xbus_clock -max 450 [get_ports xbus_out*]
set_output_delay {*}$xbus_clock -min 0 [get_ports xbus_out*]

# Scan chains, timed like the ingress until scan shift
set xbus_scan_ports [get_ports {scan_in[3] scan_out[3]}]
set core_scan_inputs [delete_from_list [get_ports scan_in*] $xbus_scan_ports]
set core_scan_outputs [delete_from_list [get_ports scan_out*] $xbus_scan_ports]
set_input_delay {*}$core_clock -max 450 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 450 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# The last top chain holds the pass-through flops alone, so its ports are timed on xbus_clk.
set_input_delay {*}$xbus_clock -max 450 [get_ports {scan_in[3]}]
set_input_delay {*}$xbus_clock -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$xbus_clock -max 450 [get_ports {scan_out[3]}]
set_output_delay {*}$xbus_clock -min 0 [get_ports {scan_out[3]}]

# Video outputs of the four heads, at half the period of the mode's video clock
set video_outputs [get_ports {video0_* video1_* video2_* video3_*}]
set video_budget [expr {0.5 * [get_property [get_clocks $video_clock] period]}]
set_output_delay {*}[at_mean_arrival $video_clock] -max $video_budget $video_outputs
set_output_delay {*}[at_mean_arrival $video_clock] -min 0 $video_outputs

# Resets
# Every reset is asserted asynchronously and released through two-stage synchronisers, so its bound only keeps
# the net buffered. Two core periods cover the top's wiring and the head's own 1000 ps to its synchronisers.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n video_rst_n}]
# An asynchronous reset has no hold relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n video_rst_n}]
# The heads' views time their reset pins by setup against their clocks, which an unclocked port leaves untimed, so these ports launch on core_clk under the bound above.
set_input_delay {*}$core_clock 0 [get_ports {core_rst_n video_rst_n}]

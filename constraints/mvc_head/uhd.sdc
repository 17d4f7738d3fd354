# Head, UHD mode

set constraints [file dirname [info script]]
source $constraints/clocks.sdc

if {![info exists timing_view]} {
    # Derate here. A timing view leaves it to the top, which derates the view's arcs as it does its own cells.
    source $constraints/variation.sdc
    # Functional clocks at every root, not the scan clock
    set_case_analysis 0 [get_ports test_mode]
    # Capture through the flops' data pins, not the scan chain
    set_case_analysis 0 [get_ports scan_en]
} else {
    # A timing view keeps the scan clock and the scan paths beside the functional ones, so that the top times its
    # paths into the head in shift mode too. The test muxes select either the scan clock or the functional clocks at
    # every root, so no path runs between them; without this the view took minimum periods from such paths
    # (scan_clk 10.24 ns, vclk_hd 13.69 ns) that the top then failed.
    source $constraints/scan_clock.sdc
    set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk vclk_uhd vclk_hd}]
}

# A timing view keeps both legs, so that the top sees the arcs of both video clocks.
if {![info exists timing_view]} {
    # Hold the HD leg of the video mux off, so that vclk_uhd alone reaches the raster.
    set_case_analysis 0 [get_pins -hierarchical -filter "full_name =~ *u_gate_hd*" */ENA]
}

# Leave the drivers out where a timing view is written.
if {![info exists timing_view]} {
    source $constraints/environment.sdc
}

# Ports, with the video outputs on vclk_uhd
set video_clock vclk_uhd
source $constraints/ports.sdc

# Head, HD mode

set constraints [file dirname [info script]]
source $constraints/clocks.sdc
source $constraints/variation.sdc

# Functional clocks at every root, not the scan clock
set_case_analysis 0 [get_ports test_mode]
# Capture through the flops' data pins, not the scan chain
set_case_analysis 0 [get_ports scan_en]

# A timing view keeps both legs, so that the top sees the arcs of both video clocks.
if {![info exists timing_view]} {
    # Hold the UHD leg of the video mux off, so that vclk_hd alone reaches the raster.
    set_case_analysis 0 [get_pins -hierarchical -filter "full_name =~ *u_gate_uhd*" */ENA]
}

# Leave the drivers out where a timing view is written.
if {![info exists timing_view]} {
    source $constraints/environment.sdc
}

# Ports, with the video outputs on vclk_hd
set video_clock vclk_hd
source $constraints/ports.sdc

# Top, UHD mode

set constraints [file dirname [info script]]
source $constraints/clocks.sdc
source $constraints/variation.sdc

# Functional clocks at every root, not the scan clock
set_case_analysis 0 [get_ports test_mode]
# Capture through the flops' data pins, not the scan chain
set_case_analysis 0 [get_ports scan_en]
# The scan clock is held low outside shift, as the integration notes ask, so the heads' scan clock pins are still.
set_case_analysis 0 [get_ports scan_clk]

source $constraints/environment.sdc

# Ports, with the video outputs on vclk_uhd
set video_clock vclk_uhd
source $constraints/ports.sdc

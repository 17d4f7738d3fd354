# Head clocks

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Video clocks, selected by the glitch-free mux
create_clock -name vclk_uhd -period 6734 [get_ports vclk_uhd]
set_clock_uncertainty -setup 202 [get_clocks vclk_uhd]
set_clock_uncertainty -hold 8 [get_clocks vclk_uhd]

create_clock -name vclk_hd -period 13468 [get_ports vclk_hd]
set_clock_uncertainty -setup 404 [get_clocks vclk_hd]
set_clock_uncertainty -hold 8 [get_clocks vclk_hd]

# Core to video side
set video_clocks [get_clocks {vclk_uhd vclk_hd}]

# The FIFO's Gray write pointer and the CONTROL bits end on synchronisers, so one core period bounds their skew.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $video_clocks
# Unrelated clocks have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to $video_clocks

# Video side to core
# The Gray read pointer and the frame-start toggle end on synchronisers, so one core period bounds their skew.
set_max_delay 1000 -ignore_clock_latency -from $video_clocks -to [get_clocks core_clk]
# Unrelated clocks have no hold relation.
set_false_path -hold -from $video_clocks -to [get_clocks core_clk]

# Between the two legs of the video mux
# Each leg's enable crosses to the other leg's synchroniser, bounded by the faster clock's period.
set_max_delay 6734 -ignore_clock_latency -from [get_clocks vclk_uhd] -to [get_clocks vclk_hd]
# The same crossing from the HD leg.
set_max_delay 6734 -ignore_clock_latency -from [get_clocks vclk_hd] -to [get_clocks vclk_uhd]
# Unrelated clocks have no hold relation.
set_false_path -hold -from [get_clocks vclk_uhd] -to [get_clocks vclk_hd]
# Unrelated clocks have no hold relation.
set_false_path -hold -from [get_clocks vclk_hd] -to [get_clocks vclk_uhd]

# Top clocks

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Video clocks, passed raw to every head
create_clock -name vclk_uhd -period 6734 [get_ports vclk_uhd]
set_clock_uncertainty -setup 202 [get_clocks vclk_uhd]
set_clock_uncertainty -hold 8 [get_clocks vclk_uhd]

create_clock -name vclk_hd -period 13468 [get_ports vclk_hd]
set_clock_uncertainty -setup 404 [get_clocks vclk_hd]
set_clock_uncertainty -hold 8 [get_clocks vclk_hd]

# The two video clocks meet only at each head's glitch-free mux, which passes one of them at a time.
set_clock_groups -logically_exclusive -group [get_clocks vclk_uhd] -group [get_clocks vclk_hd]

# APB clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Frame-store pass-through clock
create_clock -name xbus_clk -period 909 [get_ports xbus_clk]
set_clock_uncertainty -setup 27.3 [get_clocks xbus_clk]
set_clock_uncertainty -hold 8 [get_clocks xbus_clk]

# APB side to core side
# The hub's request toggle ends on a synchroniser and its data is held while the request is up, so one core period bounds the crossing.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Unrelated clocks have no hold relation.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Core side to APB side
# The acknowledge ends on a synchroniser and the read data and window selects are held while it is up, so one core period bounds the crossing.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Unrelated clocks have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

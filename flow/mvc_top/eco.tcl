# Top ECO settings

# The global routes of the repaired nets keep the routing stage's quarter of every layer free
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER 0.25
set ROUTE_END_ITERATION 64

# Repair margins on the extracted parasitics: slew, capacitance and fanout 10% inside their limits (5% left one
# head output at 320.26 ps against 320 after the ECO), hold 3 ps
set ECO_SLEW_MARGIN 10
set ECO_HOLD_MARGIN 3

# Ports that uhd holds by case analysis, with their values, freed while slew and load are repaired
set ECO_HELD_VALUES {scan_en 0 scan_clk 0 test_mode 0}
set ECO_HELD_PORTS [dict keys $ECO_HELD_VALUES]

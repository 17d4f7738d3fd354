# Head ECO settings

# Keep a quarter of every layer free, as the routing stage does
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER 0.25

# Repair margins of the routing stage, on the global routes of the changed nets
set ECO_SLEW_MARGIN 10
set ECO_SETUP_MARGIN 5
set ECO_HOLD_MARGIN 10
set ROUTE_END_ITERATION 64

# Rounds of routing again the nets that violations still name
set ECO_ROUTE_ROUNDS 3

# Ports that uhd holds by case analysis, with their values, freed while slew and load are repaired
set ECO_HELD_VALUES {scan_en 0}
set ECO_HELD_PORTS [dict keys $ECO_HELD_VALUES]

# Head routing

# Keep a quarter of every layer free, as the kit's flow does
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER 0.25

# Repair margins on the global routes
set ROUTE_SETUP_MARGIN 5
set ROUTE_HOLD_MARGIN 10
set ROUTE_END_ITERATION 64

# Repair the scan enable's tree once more after the timing repairs
set HELD_INPUTS_REPAIRED scan_en

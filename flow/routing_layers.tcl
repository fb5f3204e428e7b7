# Clock nets above the leaves run on the two upper layers, which have half
# the capacitance per length of Metal2.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Metal2 carries most pin access, so it is left least crowded.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

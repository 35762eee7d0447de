# signal layers
set_routing_layers -signal Metal2-Metal5
# Metal2 carries the cell pins, and the nets that cross macro rows b and c share the central channel's
# upright tracks, so Metal2 keeps half of its capacity and Metal4 nine tenths
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1


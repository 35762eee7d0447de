# nets that cross rows b and c share the central channel's upright tracks; with Metal2 at half its
# capacity the router sent about 150 of them round the ends of the rows, up to 2.2 mm longer, so
# global routing gives Metal2 more of its tracks than placement's estimate did; a region adjustment
# over the channel alone underflows on the gcells at the macro edges (GRT-0114) and is not used
set_global_routing_layer_adjustment Metal2 0.35

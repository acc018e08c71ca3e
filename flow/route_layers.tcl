# Crowded Metal2 slows the detailed router most, so global routing leaves it and Metal3
# more room. The placer never sees these values, so that it does not inflate cells.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Routing capacity for global routing

# Reserve Metal2 and Metal3 for pin access, which crowds first here
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

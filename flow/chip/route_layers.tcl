# ROUTING RESOURCES
# Metal2 carries the cells' pin access and most short wires, and crowding it slows detailed
# routing most, so more of it is held back than of the upper layers.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.15

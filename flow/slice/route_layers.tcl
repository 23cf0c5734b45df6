# ROUTING RESOURCES
# Every net between the upper and lower bands passes the ends of the track macro, where only
# the channels offer vertical tracks (Metal2 and Metal4). Global routing holds back 10% of each
# signal layer, since at 30% those channels overflowed.
set_global_routing_layer_adjustment Metal2-Metal5 0.1

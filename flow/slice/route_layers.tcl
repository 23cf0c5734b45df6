# ROUTING RESOURCES
# Every net between the upper and lower bands passes the ends of the track macro, where only
# the channels offer vertical tracks (Metal2 and Metal4). Global routing holds back 5% of each
# signal layer. At 30% those channels overflowed, and at 10% the west channel still did by one
# track in a few gcells where it opens into the lower band, once every signal pin was on the
# west edge.
set_global_routing_layer_adjustment Metal2-Metal5 0.05

# ROUTING RESOURCES
# Every net between the upper and lower bands passes the ends of the track macro, where only
# the channels offer vertical tracks (Metal2 and Metal4). Global routing holds back 5% of each
# signal layer. At 30% those channels overflowed, and at 10% the west channel still did by one
# track in a few gcells where it opens into the lower band, once every signal pin was on the
# west edge. With the whole-bin acquisition gate in the update pipeline the placement moved and
# the route at 5% overflowed by 266, 167 of it on Metal4 beside and over the macro, swinging
# between 126 and 1,027 over its 30 iterations. Metal4 and Metal5 carry no pin access, so they
# now keep nothing back.
set_global_routing_layer_adjustment Metal2-Metal3 0.05
set_global_routing_layer_adjustment Metal4-Metal5 0.0

# PIN ACCESS ON ONE THREAD
# On six threads the pin access before the global route filled one list of its access data in the
# order its threads finished, so four routes of one database wrote four different files with equal
# placement, guides and preferred access points. On one thread two routes wrote the same file.
# The detailed route computes its own pin access on its own threads.
set_thread_count 1

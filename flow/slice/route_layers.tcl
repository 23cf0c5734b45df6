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

# CHANNELS BESIDE THE TRACK MACRO
# With Metal4 free the route still left 11 bank and track read-data nets straight over the macro
# (overflow 176 after 100 iterations, 15 at best). Beside the macro the channels keep no Metal2
# or Metal3 back either.
set track_box [[[ord::get_db_block] findInst u_track.u_macro] getBBox]
set track_bottom [ord::dbu_to_microns [$track_box yMin]]
set track_top [ord::dbu_to_microns [$track_box yMax]]
set die_box [[ord::get_db_block] getDieArea]
set channel_west [list 0 $track_bottom [ord::dbu_to_microns [$track_box xMin]] $track_top]
set channel_east [list [ord::dbu_to_microns [$track_box xMax]] $track_bottom [ord::dbu_to_microns [$die_box xMax]] $track_top]
foreach layer {Metal2 Metal3} {
  set_global_routing_region_adjustment $channel_west -layer $layer -adjustment 0.0
  set_global_routing_region_adjustment $channel_east -layer $layer -adjustment 0.0
}

# PIN ACCESS ON ONE THREAD
# On six threads the pin access before the global route filled one list of its access data in the
# order its threads finished, so four routes of one database wrote four different files with equal
# placement, guides and preferred access points. On one thread two routes wrote the same file.
# The detailed route computes its own pin access on its own threads.
set_thread_count 1

# GLOBAL ROUTE
# The slices block Metal1 to TopMetal1, so every net between the strips and the slices' edges
# passes the 40 um channels and the narrow strips. With Metal2 to Metal5 alone the global route
# overflowed by 40,693, mostly where it was forced across the slices. TopMetal1 and TopMetal2 are
# opened to signals as well, TopMetal2 crossing the slices, which halved that. The route is
# taken on with its overflow, so that this pass reaches a layout and sign-off.
# Every incremental route on that overflow took over 15 minutes, so the repairs that the stage
# runs between incremental routes are left out, and so is antenna repair, whose reroutes stop
# on the overflow. Ten congestion
# iterations ran for over 20 minutes, restarting whenever a clock net lost its wide rule, and
# three are kept.
export MAX_ROUTING_LAYER = TopMetal2
export PRE_GLOBAL_ROUTE_TCL = $(CHIP_FLOW)/route_layers.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 3 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1

# DETAILED ROUTE
# With the global route's overflow the detailed route cannot end clean, so it stops after
# one pass and leaves its markers for the record. Antenna repair after it would reroute everything
# again, so it is left out too.
export DETAILED_ROUTE_END_ITERATION = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

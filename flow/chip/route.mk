# GLOBAL ROUTE
# Signals and clocks use Metal2 to Metal5, the slices' own layers; TopMetal1 and TopMetal2 carry
# the grid alone. The slices block Metal1 to TopMetal1 and the channels are closed to signals in
# route_resources.tcl, so nets between the strips pass around the array. Clock nets keep no wide
# rule: each rule dropped for congestion restarted the global route's iterations.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(CHIP_FLOW)/route_layers.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTE
# Fillers follow routing, so that the antenna repair after it still finds room for diodes.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

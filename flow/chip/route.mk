# GLOBAL ROUTE
# Signals use Metal2 to TopMetal2. The channels are closed to them in route_layers.tcl, so nets
# between the strips pass around the array, or over it on TopMetal2 between the grid's straps,
# since the slices block Metal1 to TopMetal1 only. Clock nets keep no wide rule: each rule
# dropped for congestion restarted the global route's iterations.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export PRE_GLOBAL_ROUTE_TCL = $(CHIP_FLOW)/route_layers.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTE
# Fillers follow routing, so that the antenna repair after it still finds room for diodes.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# CLOCK TREE
# The tree builder works only on the nets listed: core_clk, the divided host clock behind its mux,
# and each receiver's branch. The rx_clk spines to the capture flops are left as placed. The
# kit's fanout limit of 8 binds clock nets too, so clusters take 8 sinks at most. The core
# registers lie in strips around the slices, whose blocked layers lengthen some branches, so the
# builder balances levels and routes around obstructions.
export PRE_CTS_TCL = $(CHIP_FLOW)/clock_tree.tcl
CHIP_CLOCK_NETS = clk u_host.tx_clk_div u_link0.rx_clk_tree u_link1.rx_clk_tree u_link2.rx_clk_tree u_link3.rx_clk_tree
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100 \
  -repair_clock_nets -balance_levels -obstruction_aware -clk_nets {$(CHIP_CLOCK_NETS)}

# Timing is repaired in the hook, once the SDC has been read again on the built tree, so that
# port budgets count from the mean clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CHIP_FLOW)/repair_clocked.tcl

# TIMING REPAIR
# Both corners are repaired from the tree on. Setup reads worse at global route than on the
# tree, so the tree is repaired with room to spare.
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.08

# GLOBAL ROUTE
# The slices block Metal1 to TopMetal1, so every net between the strips and the slices' edges
# passes the 40 um channels and the narrow strips. With Metal2 to Metal5 alone the global route
# overflowed by 40,693, mostly where it was forced across the slices. TopMetal1 and TopMetal2 are
# opened to signals as well, TopMetal2 crossing the slices, which halved that. The route is
# taken on with its overflow, so that this pass reaches a layout and sign-off.
export MAX_ROUTING_LAYER = TopMetal2
export PRE_GLOBAL_ROUTE_TCL = $(CHIP_FLOW)/route_layers.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -allow_congestion -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export POST_GLOBAL_ROUTE_TCL = $(CHIP_FLOW)/antenna_margin.tcl

# DETAILED ROUTE
# With the global route's overflow the detailed route cannot end clean, so it stops after two
# passes and leaves its markers for the record. Antenna repair after it would reroute everything
# again, so it is left to the global route.
export DETAILED_ROUTE_END_ITERATION = 2
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

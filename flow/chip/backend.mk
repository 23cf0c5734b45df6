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

include $(CHIP_FLOW)/route.mk

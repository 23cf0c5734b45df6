# CLOCK TREE
# The tree builder works only on the nets listed: the top's share of core_clk in each strip below
# the trunk that clock_tree.tcl builds, the divided host clock behind its mux, and each
# receiver's branch. The rx_clk spines to the capture flops are left as placed. The kit's fanout
# limit of 8 binds clock nets too, so clusters take 8 sinks at most, within 50 um, and leaves are
# driven by buffers of size 4 or more, which keeps every clock pin's slew under 150 ps at the
# typical corner. The builder grouped the four snapshot buffers' clock pins into one cluster
# across the die, so macro clusters are held to 100 um.
export PRE_CTS_TCL = $(CHIP_FLOW)/clock_tree.tcl
CHIP_CLOCK_NETS = core_clk_west core_clk_east core_clk_south core_clk_north u_host.tx_clk_div u_link0.rx_clk_tree u_link1.rx_clk_tree u_link2.rx_clk_tree u_link3.rx_clk_tree
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -macro_clustering_size 2 -macro_clustering_max_diameter 100 -distance_between_buffers 100 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -repair_clock_nets -clk_nets {$(CHIP_CLOCK_NETS)}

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

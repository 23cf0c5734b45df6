# CLOCK TREE
# The tree builder works only on the nets listed: the top's share of core_clk and of tx_clk_div in
# each strip below the taps of the trunks that clock_tree.tcl builds, and each receiver's branch.
# The rx_clk spines to the capture flops are left as placed, and the snapshot buffers' clock pins
# join the register leaves after the tree. The kit's fanout limit of 8 binds clock nets too, so
# clusters take 8 sinks at most, within 50 um, and leaves are driven by buffers of size 4 or more,
# which keeps every clock pin's slew under 150 ps at the typical corner.
export PRE_CTS_TCL = $(CHIP_FLOW)/clock_tree.tcl
CHIP_CLOCK_NETS = core_clk_west core_clk_east core_clk_south core_clk_north tx_clk_div_east tx_clk_div_south \
  tx_clk_div_north u_link0.rx_clk_tree u_link1.rx_clk_tree u_link2.rx_clk_tree u_link3.rx_clk_tree
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 100 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -repair_clock_nets \
  -clk_nets {$(CHIP_CLOCK_NETS)}

# Timing is repaired in the hook, once the SDC has been read again on the built tree, so that
# port budgets count from the mean clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CHIP_FLOW)/repair_clocked.tcl

# The slice's own clock insertion in ns at the slow corner, the middle of its registers' spread,
# which the hook's clock balance adds to the arrival at each slice's pin.
export CHIP_SLICE_INSERTION = 1.5

# TIMING REPAIR
# Both corners are repaired from the tree on. Setup reads worse at global route than on the
# tree, so the tree is repaired with room to spare.
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.08

include $(CHIP_FLOW)/route.mk

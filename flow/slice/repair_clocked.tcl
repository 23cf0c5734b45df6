# PORT BUDGETS ON THE TREE
# The SDC is read again once the tree exists, so that every port delay counts from the
# registers' mean clock arrival instead of the ideal edge.
set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

# SUPPLIES OF NEW CELLS
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max

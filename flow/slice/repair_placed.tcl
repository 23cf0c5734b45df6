# TIMING REPAIR
# Setup and hold at both corners ahead of detailed placement, which legalizes what it adds.
estimate_parasitics -placement
repair_timing_helper
report_worst_slack -max
report_worst_slack -min

# SUPPLIES OF NEW CELLS
global_connect

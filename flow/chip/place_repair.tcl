# SETUP REPAIR
# The flow loads the slow and the fast corner, so repair sees both. Hold waits for the clock tree.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp

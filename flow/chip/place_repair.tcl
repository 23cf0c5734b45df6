# SETUP REPAIR
# The flow loads the slow and the fast corner, so repair sees both. Hold waits for the clock tree.
# The resize stage drops SETUP_SLACK_MARGIN, so the margin comes under a name of its own.
repair_timing -setup -setup_margin $::env(CHIP_SETUP_MARGIN) -skip_last_gasp

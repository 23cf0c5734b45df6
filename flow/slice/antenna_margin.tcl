# ANTENNA MARGIN
# The repair inside the global-route stage judges the guides at the kit's ratio, and detailed
# routing then found 34 nets over it, each round of diodes costing another detailed route. A
# second repair here, with 30% margin on the ratio, puts the diodes in while there is room.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas

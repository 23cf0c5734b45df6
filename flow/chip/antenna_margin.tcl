# ANTENNA MARGIN
# Detailed routing judges antennas on the real wires, and each round of diodes after it costs
# another detailed route. A repair here with 30% margin on the ratio puts most diodes in first.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas

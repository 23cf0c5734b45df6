# ROWS
# The kit has no tap or end cells, and the rows are cut around the slices and buffers in
# floorplan.tcl, ahead of the capture flops.

# ROWS
# The kit has no tap or end cells. Rows stop short of the slices and the snapshot buffers.
cut_rows -halo_width_x 6.0 -halo_width_y 6.0

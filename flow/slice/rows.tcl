# MACRO KEEP-OUTS
# Rows inside the halo are removed, so neither placement nor repair puts a cell there.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

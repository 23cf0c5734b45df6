# SUPPLIES OF NEW CELLS
# Port buffers and repair buffers come after the grid, so they join VDD and VSS here.
global_connect

# SUPPLIES OF NEW CELLS
# Port buffers and repair buffers come after the grid, so they join VDD and VSS here.
global_connect

# READ REGISTERS
# They are released for legalization, which finds them on legal sites already.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

set view $::env(SLICE_VIEW)
set views $::env(SLICE_VIEW_DIR)
read_db $::env(RESULTS_DIR)/6_final.odb

# ABSTRACT
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/trk_slice.lef
  exit
}

# ONE CORNER
# The corner is named after the view, so that the SPEF is read at its capacitance scale.
set ::env(CORNERS) $view
define_corners $view
foreach lib $::env([string toupper $view]_LIB_FILES) {
  read_liberty -corner $view $lib
}
source $::env(LAYER_PARASITICS_FILE)
read_corner_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS
# The model would count a driving cell into every input arc, the clock's too, so the SDC's
# set_driving_cell is skipped here. The top times its own drivers against the pin loads.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell

write_timing_model -library_name trk_slice_$view -cell_name trk_slice $views/trk_slice_$view.lib

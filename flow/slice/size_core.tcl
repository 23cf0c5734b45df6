source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# NETLIST AS FLOORPLANNED
# The same steps as the floorplan stage: every flop without a reset gets its own tie cell.
eliminate_dead_logic
foreach {cell port} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
}
remove_buffers
scan_replace

# AREAS
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {max($macro_width, [ord::dbu_to_microns [$master getWidth]])}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE
# The width is the macro width plus a signal channel at each end, and the height makes
# cell area / (core area - macro area) equal the target.
set utilization 0.52
set channel 80.0
set site_width 0.48
set row_height 3.78
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set core_width [expr {ceil(($macro_width + 2 * $channel) / $site_width) * $site_width}]
set core_height_exact [expr {($cell_area / $utilization + $macro_area) / $core_width}]
set core_height [expr {ceil($core_height_exact / $row_height) * $row_height}]
set achieved [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set derivation [format "cell area %.1f um2, macro area %.1f um2, core %.2f x %.2f um (%.2f rounded to rows), utilization %.4f" \
  $cell_area $macro_area $core_width $core_height $core_height_exact $achieved]
puts "Core sizing: $derivation"

set out [open $::env(OBJECTS_DIR)/core_area.mk w]
puts $out "# $derivation"
puts $out "export SLICE_CELL_AREA = [format %.3f $cell_area]"
puts $out "export SLICE_MACRO_AREA = [format %.3f $macro_area]"
puts $out "export DIE_AREA = 0 0 [format %.2f $die_width] [format %.2f $die_height]"
puts $out "export CORE_AREA = [format {%.2f %.2f %.2f %.2f} $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]"
close $out

# NETS AROUND THE ARRAY
# The repairs on the tree add nets whose sinks lie across the array from their driver. They are
# split at the corners again, and the new buffers legalized, before the route.
source [file join [file dirname [info script]] ring_buffers.tcl]
source [file join [file dirname [info script]] array_keepout.tcl]
detailed_placement

# ROUTING RESOURCES
# Metal2 carries the cells' pin access, so it keeps more back, which also shortens the detailed
# route.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-TopMetal2 0.15

# CLOCK RULES
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# CHANNELS
# The row channel carries nothing but the grid. The column channel keeps a tenth of its tracks
# for the core_clk trunk and the slices' reset, whose pins on the slices face it, and TopMetal2
# may cross it on its way over the array.
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "trk_slice"} {
    lappend slices [$inst getBBox]
  }
}
set array_left [tcl::mathfunc::min {*}[lmap box $slices {$box xMin}]]
set array_right [tcl::mathfunc::max {*}[lmap box $slices {$box xMax}]]
set array_bottom [tcl::mathfunc::min {*}[lmap box $slices {$box yMin}]]
set array_top [tcl::mathfunc::max {*}[lmap box $slices {$box yMax}]]
set column_left [tcl::mathfunc::min {*}[lmap box $slices {$box xMax}]]
set column_right [tcl::mathfunc::max {*}[lmap box $slices {$box xMin}]]
set row_bottom [tcl::mathfunc::min {*}[lmap box $slices {$box yMax}]]
set row_top [tcl::mathfunc::max {*}[lmap box $slices {$box yMin}]]
set row_channel [lmap value [list $array_left $row_bottom $array_right $row_top] {ord::dbu_to_microns $value}]
set column_channel [lmap value [list $column_left $array_bottom $column_right $array_top] {ord::dbu_to_microns $value}]
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  set_global_routing_region_adjustment $row_channel -layer $layer -adjustment 1.0
}
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set_global_routing_region_adjustment $column_channel -layer $layer -adjustment 0.9
}

# ROUTE RESOURCES
# Layer and channel adjustments for the global route, read before the flow's route and before the
# incremental route of the routed database's repair (eco.tcl).

# ROUTING RESOURCES
# Metal2 carries the cells' pin access, so it keeps the most back. On one tree database the
# flow's global route overflowed by 6,649 with 0.4, 0.25 and 0.15 held back, and a route of the
# same database by 2,114 with 0.25, 0.15 and 0.1. Later databases still overflowed by 570 at
# those and by 114 at 0.15, 0.1 and 0.05, one to eight tracks in single gcells of the band under
# the slices. Metal4 and Metal5 keep nothing back.
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4-Metal5 0.0

# CLOCK RULES
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# CHANNELS
# The row channel carries nothing but the grid. The column channel keeps a tenth of its tracks
# for the core_clk trunk and the slices' reset, whose pins on the slices face it. The crossing of the two channels holds the trunk's
# centre and arms, so it is left to the column channel's rule.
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
set row_channel_west [lmap value [list $array_left $row_bottom $column_left $row_top] {ord::dbu_to_microns $value}]
set row_channel_east [lmap value [list $column_right $row_bottom $array_right $row_top] {ord::dbu_to_microns $value}]
set column_channel [lmap value [list $column_left $array_bottom $column_right $array_top] {ord::dbu_to_microns $value}]
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_region_adjustment $row_channel_west -layer $layer -adjustment 1.0
  set_global_routing_region_adjustment $row_channel_east -layer $layer -adjustment 1.0
}
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_region_adjustment $column_channel -layer $layer -adjustment 0.9
}

# FLOORPLAN
# The slices form a 2 x 2 array with 20 um channels. Every slice has its signal pins on its west
# edge, so the four instances are mirrored to face their pins outward: slices 0 and 1 toward the
# west strip, slices 2 and 3 toward the east strip. Each slice's snapshot pins then lie at the
# corner nearest its buffer, and the four clock pins face the middle column channel. Buffers 1 and
# 2 stand above their slices and buffers 0 and 3 on the core's south edge, all with their pins up.
# The strip sizes are derived in doc/plan.rst, and config.mk holds them with the die and core.

global block dbu site_width row_height
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set first_row [lindex [$block getRows] 0]
set site_width [expr {[[$first_row getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$first_row getSite] getHeight] / double($dbu)}]

proc instances_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc place_fixed {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}

proc microns_box {x0 y0 x1 y1} {
  return [list [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
}

# SLICES
set slices [instances_of trk_slice]
if {[llength $slices] != 4} {
  utl::error FLW 940 "expected four trk_slice instances, found [llength $slices]"
}
set master [[lindex $slices 0] getMaster]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]
set channel_x $::env(CHIP_CHANNEL_X)
set channel_y $::env(CHIP_CHANNEL_Y)
set array_left [expr {$core_left + $::env(CHIP_WEST_STRIP)}]
set array_bottom [expr {$core_bottom + $::env(CHIP_SOUTH_STRIP)}]
set east_column [expr {$array_left + $slice_width + $channel_x}]
set north_row [expr {$array_bottom + $slice_height + $channel_y}]
set array_right [expr {$east_column + $slice_width}]
set array_top [expr {$north_row + $slice_height}]
set east_strip [expr {$core_right - $array_right}]
if {abs($east_strip - $::env(CHIP_EAST_STRIP)) > 0.01} {
  utl::error FLW 941 [format "east strip is %.2f um, config.mk gives %.2f" $east_strip $::env(CHIP_EAST_STRIP)]
}
set north_strip [expr {$core_top - $array_top}]
foreach {name inst_name x y orientation} [list \
    "slice 0" u_slice0 $array_left $array_bottom R0 \
    "slice 1" u_slice1 $array_left $north_row MX \
    "slice 2" u_slice2 $east_column $north_row R180 \
    "slice 3" u_slice3 $east_column $array_bottom MY] {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 942 "no instance $inst_name"
  }
  place_fixed $inst $x $y $orientation
  puts [format "%s %s at (%.2f, %.2f) %s" $name $inst_name $x $y $orientation]
}

# CHANNELS
# Only the grid, the core_clk trunk and the slices' reset use the channels. With soft blockages
# the placer still legalized logic into them that connects across the array, and the tree
# builder put its upper branch buffers there, more than the channel rows could hold. Hard
# blockages keep both in the strips. The column channel stays open in three pockets for the
# trunk's own buffers (clock_tree.tcl): four rows beside the lower slices' clock pins, the
# crossing with the row channel, and two rows beside the upper slices' clock pins.
set column_left [expr {$array_left + $slice_width}]
set row_bottom [expr {$array_bottom + $slice_height}]
set pockets {}
foreach inst_name {u_slice0 u_slice1} rows {4 2} {
  set pin [[[$block findInst $inst_name] findITerm core_clk] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set row [expr {floor(($pin_y - $core_bottom) / $row_height)}]
  set bottom [expr {$core_bottom + ($row - $rows / 2) * $row_height}]
  lappend pockets [list $bottom [expr {$bottom + $rows * $row_height}]]
}
set pockets [list [lindex $pockets 0] [list $row_bottom $north_row] [lindex $pockets 1]]
set bottom $array_bottom
foreach pocket $pockets {
  odb::dbBlockage_create $block {*}[microns_box $column_left $bottom $east_column [lindex $pocket 0]]
  set bottom [lindex $pocket 1]
}
odb::dbBlockage_create $block {*}[microns_box $column_left $bottom $east_column $array_top]
odb::dbBlockage_create $block {*}[microns_box $array_left $row_bottom $column_left $north_row]
odb::dbBlockage_create $block {*}[microns_box $east_column $row_bottom $array_right $north_row]
puts "clock pockets [lmap pocket $pockets {format %.2f-%.2f {*}$pocket}]"

# SNAPSHOT BUFFERS
# Buffer k stands beside the snapshot pins of slice k, at the outer corner of its column. R0 and
# MX only keep the Metal4 supply pins upright for the Metal5 macro grid, and MX puts the pins on
# the top edge: toward the receivers' band in the north strip, and toward the band under the
# slices in the south strip.
set buffers [instances_of RM_IHPSG13_1P_256x48_c2_bm_bist]
if {[llength $buffers] != 4} {
  utl::error FLW 943 "expected four snapshot buffers, found [llength $buffers]"
}
set master [[lindex $buffers 0] getMaster]
set buffer_width [expr {[$master getWidth] / double($dbu)}]
set buffer_height [expr {[$master getHeight] / double($dbu)}]
# Buffers 1 and 2 stand on the slices' north edge. A gap between them held no row and hardly a free
# track on the global route, so its two rows went to the band under the slices.
set north_buffers $array_top
set buffer_places [dict create \
  0 [list $array_left $core_bottom] \
  1 [list $array_left $north_buffers] \
  2 [list [expr {$array_right - $buffer_width}] $north_buffers] \
  3 [list [expr {$array_right - $buffer_width}] $core_bottom]]
foreach inst $buffers {
  if {![regexp {g_buffer\\?\[([0-3])\\?\]} [$inst getName] -> k]} {
    utl::error FLW 944 "snapshot buffer [$inst getName] has no index"
  }
  lassign [dict get $buffer_places $k] x y
  place_fixed $inst $x $y MX
  puts [format "buffer %d %s at (%.2f, %.2f) MX" $k [$inst getName] $x $y]
}
if {$north_buffers + $buffer_height > $core_top - 10 * $row_height} {
  utl::error FLW 945 "the north strip leaves under ten rows above buffers 1 and 2"
}

# ROWS
# Rows are cut here, before the capture flops are fixed, since cut_rows keeps every row that a
# fixed cell stands on, and rows then ran on under the slices. The kit has no tap or end cells.
# A snapshot buffer's NWell reaches its west edge and a cell's NWell runs 0.29 um past the end of
# its row, while NW.b1 wants 1.8 um of PWell between them. A row that ended 2.08 um from buffer 3
# broke the rule, so rows stop at least 2.5 um from a block's side.
cut_rows -halo_width_x 2.5 -halo_width_y 2.0

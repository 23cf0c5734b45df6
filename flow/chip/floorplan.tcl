# FLOORPLAN
# The slices form a 2 x 2 array above the south strip, with an east strip between the array and the
# core's east edge for the buffers of the slices' east-edge outputs, clock and reset. Receivers 0
# and 1 take the west strip and receivers 2 and 3 the north strip. The south strip holds the snapshot
# buffers and the host transmitter toward the east, and configuration, reset and scan to the west.
#
# Utilization counts the top's standard cells after synthesis and scan over the core area less the
# slice and snapshot-buffer outlines. With A that cell area, w the west strip, n = w the north strip,
# s = 321.3 um the south strip, e = 39.84 um the east strip, 954.24 x 971.46 um slices with channels
# of 39.84 um (x) and 37.8 um (y), and four 596.48 x 118.78 um buffers:
#   free = (w + e + 1948.32) (s + 1980.72 + n) - 4 (954.24 x 971.46) - 4 (596.48 x 118.78)
#   free = 2 A for 50%
# The south strip is set by the buffers (two rows facing across a 50 um channel, and a gap below the
# slices). The receivers need the remaining area, which sets w. The figures for the current netlist
# are in runs/chip_floorplan.rst, and the strip widths and core area in config.mk follow from them.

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
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  set found {}
  foreach name [lsort -dictionary $names] {
    lappend found [$::block findInst $name]
  }
  return $found
}

proc place_fixed {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}

# SLICES
set slice_width 0.0
set slice_height 0.0
set slices [instances_of trk_slice]
if {[llength $slices] != 4} {
  error "expected four trk_slice instances, found [llength $slices]"
}
set master [[lindex $slices 0] getMaster]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]
set channel_x [expr {83 * $site_width}]
set channel_y [expr {10 * $row_height}]
set array_left [expr {$core_right - $::env(CHIP_EAST_STRIP) - 2 * $slice_width - $channel_x}]
set array_bottom [expr {$core_bottom + $::env(CHIP_SOUTH_STRIP)}]
set east_column [expr {$array_left + $slice_width + $channel_x}]
set north_row [expr {$array_bottom + $slice_height + $channel_y}]
place_fixed [$block findInst u_slice0] $array_left $array_bottom R0
place_fixed [$block findInst u_slice1] $array_left $north_row R0
place_fixed [$block findInst u_slice2] $east_column $north_row R0
place_fixed [$block findInst u_slice3] $east_column $array_bottom R0

# Soft blockages keep the placer's logic out of the channels, which carry the slices' wiring.
set blockage [odb::dbBlockage_create $block \
  [expr {round(($array_left + $slice_width) * $dbu)}] [expr {round($array_bottom * $dbu)}] \
  [expr {round($east_column * $dbu)}] [expr {round(($north_row + $slice_height) * $dbu)}]]
$blockage setSoft
set blockage [odb::dbBlockage_create $block \
  [expr {round($array_left * $dbu)}] [expr {round(($array_bottom + $slice_height) * $dbu)}] \
  [expr {round(($east_column + $slice_width) * $dbu)}] [expr {round($north_row * $dbu)}]]
$blockage setSoft

# SNAPSHOT BUFFERS
# Two rows of two in the south-east corner. The lower row is mirrored (pins up) and the upper row is
# upright (pins down), so both rows face the channel that holds their registers. R0 and MX only keep
# the Metal4 supply pins upright for the Metal5 macro grid.
set buffers [instances_of RM_IHPSG13_1P_256x48_c2_bm_bist]
set master [[lindex $buffers 0] getMaster]
set buffer_width [expr {[$master getWidth] / double($dbu)}]
set buffer_height [expr {[$master getHeight] / double($dbu)}]
# The columns stand closer than two row halos, so no row fragment is left between them that the
# core straps would miss (PDN-0179).
set buffer_gap 10.08
set buffer_channel 50.0
set columns [list [expr {$core_right - 2 * $buffer_width - $buffer_gap}] [expr {$core_right - $buffer_width}]]
set upper_row [expr {$core_bottom + $buffer_height + $buffer_channel}]
foreach inst $buffers column {0 1 0 1} upper {1 1 0 0} {
  if {$upper} {
    place_fixed $inst [lindex $columns $column] $upper_row R0
  } else {
    place_fixed $inst [lindex $columns $column] $core_bottom MX
  }
}

# CORNER RESERVE
# Every net taken around the slice array turns at one of its four corners, in the part of the west
# or east strip that lies beside the band where those nets run: between the south buffers' top edge
# and the array at the south corners, and above the north buffers at the north corners. Placed at
# the strips' density, that turning area held the receivers' spill, the ring buffers and the
# repair buffers of the nets that cross it, and its global route was the chip's most congested
# (doc/plan.rst, Corners of the array). During placement, every other pair of rows there is blocked,
# so the placer fills it to half its density at most; the blockages are taken out after detailed
# placement, so the tree and the repairs may use the rows. The column channel's two mouths are
# reserved the same way: the north one was the top's densest window on the stand-in slice views
# (67.2%), and link 1's status count, split between the two mouths by the placer, went to 73.3%
# there when joined.
proc corner_reserve_boxes {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set slices {}
  set buffers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "trk_slice"} {
      lappend slices [$inst getBBox]
    } elseif {$master eq "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
      lappend buffers [$inst getBBox]
    }
  }
  if {[llength $slices] != 4 || [llength $buffers] != 4} {
    utl::error FLW 960 "corner reserve needs four slices and four buffers, found [llength $slices] and [llength $buffers]"
  }
  set left [tcl::mathfunc::min {*}[lmap box $slices {$box xMin}]]
  set right [tcl::mathfunc::max {*}[lmap box $slices {$box xMax}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $slices {$box yMin}]]
  set top [tcl::mathfunc::max {*}[lmap box $slices {$box yMax}]]
  set south_top [tcl::mathfunc::max {*}[lmap box $buffers {expr {[$box yMax] <= $bottom ? [$box yMax] : [$core yMin]}}]]
  set north_top [tcl::mathfunc::max {*}[lmap box $buffers {expr {[$box yMin] >= $top ? [$box yMax] : $top}}]]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set areas [list \
    [list [$core xMin] $south_top $left $bottom] [list $right $south_top [$core xMax] $bottom] \
    [list [$core xMin] $north_top $left [$core yMax]] [list $right $north_top [$core xMax] [$core yMax]]]
  # The column channel's two mouths: the strips' rows within 100 um of the array's edge and of the
  # channel's middle. Nets through the channel and the north and south strips' units meet there.
  set reach [ord::microns_to_dbu 100.0]
  set columns [lsort -integer -unique [lmap box $slices {$box xMin}]]
  set channel [expr {([tcl::mathfunc::max {*}[lmap box $slices {expr {[$box xMin] == [lindex $columns 0] ? [$box xMax] : $left}}]] \
    + [lindex $columns end]) / 2}]
  lappend areas [list [expr {$channel - $reach}] $top [expr {$channel + $reach}] [expr {$top + $reach}]] \
    [list [expr {$channel - $reach}] [expr {$bottom - $reach}] [expr {$channel + $reach}] $bottom]
  set boxes {}
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    # Rows in pairs from the first whole row of the area, every other pair blocked
    set y [expr {[$core yMin] + (($y0 - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
    while {$y + 2 * $row_height <= $y1} {
      lappend boxes [list $x0 $y $x1 [expr {$y + 2 * $row_height}]]
      set y [expr {$y + 4 * $row_height}]
    }
  }
  return $boxes
}

proc corner_reserve_create {} {
  set block [ord::get_db_block]
  set boxes [corner_reserve_boxes]
  foreach box $boxes {
    odb::dbBlockage_create $block {*}$box
  }
  puts "Corner reserve: [llength $boxes] blocked row pairs in the array's four turning areas"
}

proc corner_reserve_remove {} {
  set block [ord::get_db_block]
  set wanted [dict create]
  foreach box [corner_reserve_boxes] {
    dict set wanted [join $box ,] 1
  }
  set removed 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[dict exists $wanted [join [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ,]]} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  if {$removed != [dict size $wanted]} {
    utl::error FLW 961 "corner reserve: removed $removed of [dict size $wanted] blocked row pairs"
  }
  puts "Corner reserve: removed $removed blocked row pairs"
}

# TIMING REPAIR
# Setup and hold at both corners ahead of detailed placement, which legalizes what it adds.
estimate_parasitics -placement
repair_timing_helper
report_worst_slack -max
report_worst_slack -min

# TIE CELLS AT THE MACRO PINS
# Each constant input of an SRAM (its BIST pins) has a tie cell of its own. The global placer left
# 24 of the track macro's 36 far ties above the macro, across it from their pins on its lower
# edge, and their nets then crossed the macro's edges beside its supply pins, where detailed
# routing kept shorts on Metal4. Every tie of a macro pin now stands three rows out from the
# pin's edge, at the pin, and legalization finds it a site.
set block [ord::get_db_block]
set site_width 0.48
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set ties_moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads [lmap load [[$iterm getNet] getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
  }
  if {[llength $loads] != 1} continue
  set pin [lindex $loads 0]
  set macro [$pin getInst]
  if {![[$macro getMaster] isBlock]} continue

  lassign [$pin getAvgXY] found x y
  set box [$macro getBBox]
  set pins_down [expr {[$macro getOrient] eq "R0"}]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] > $x || [$row_box xMax] < $x} continue
    if {$pins_down && [$row_box yMax] <= [$box yMin]} {
      lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] [$row_box yMin] [$row getOrient]]
    } elseif {!$pins_down && [$row_box yMin] >= [$box yMax]} {
      lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] [$row_box yMin] [$row getOrient]]
    }
  }
  if {[llength $rows] < 3} continue
  lassign [lindex [lsort -integer -index 0 $rows] 2] distance bottom orientation
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set left [expr {$core_left + round(([ord::dbu_to_microns $x] - $width / 2 - $core_left) / $site_width) * $site_width}]
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $left] $bottom
  $inst setPlacementStatus PLACED
  incr ties_moved
}
puts "Tie cells placed at their macro pins: $ties_moved"

# SUPPLIES OF NEW CELLS
global_connect

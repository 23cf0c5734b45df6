# STRIP DENSITY
# Standard-cell area in each strip and channel over its free area (the region less macro and
# slice outlines), from the cells' placed centres. Regions follow the slice array's corners: the
# west and east strips run the full core height, the north and south strips lie between them.
proc strip_density {report_file} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]

  set slices {}
  set macros {}
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[[$inst getMaster] getName] eq "trk_slice"} {
      lappend slices [$inst getBBox]
    }
    if {$type eq "BLOCK"} {
      lappend macros [$inst getBBox]
    }
  }
  if {[llength $slices] != 4} {
    utl::error FLW 950 "strip density needs four placed slices, found [llength $slices]"
  }
  set array_left [tcl::mathfunc::min {*}[lmap box $slices {$box xMin}]]
  set array_right [tcl::mathfunc::max {*}[lmap box $slices {$box xMax}]]
  set array_bottom [tcl::mathfunc::min {*}[lmap box $slices {$box yMin}]]
  set array_top [tcl::mathfunc::max {*}[lmap box $slices {$box yMax}]]
  set column_left [tcl::mathfunc::min {*}[lmap box $slices {$box xMax}]]
  set column_right [tcl::mathfunc::max {*}[lmap box $slices {$box xMin}]]
  set row_bottom [tcl::mathfunc::min {*}[lmap box $slices {$box yMax}]]
  set row_top [tcl::mathfunc::max {*}[lmap box $slices {$box yMin}]]
  set boxes [dict create \
    west [list [$core xMin] [$core yMin] $array_left [$core yMax]] \
    east [list $array_right [$core yMin] [$core xMax] [$core yMax]] \
    south [list $array_left [$core yMin] $array_right $array_bottom] \
    north [list $array_left $array_top $array_right [$core yMax]] \
    column_channel [list $column_left $array_bottom $column_right $array_top] \
    row_channel [list $array_left $row_bottom $array_right $row_top]]

  set out [open $report_file w]
  puts $out [format "%-15s %10s %12s %12s %8s" region cells "cells um2" "free um2" density]
  dict for {name box} $boxes {
    lassign $box x0 y0 x1 y1
    set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
    foreach macro $macros {
      set dx [expr {min($x1, [$macro xMax]) - max($x0, [$macro xMin])}]
      set dy [expr {min($y1, [$macro yMax]) - max($y0, [$macro yMin])}]
      if {$dx > 0 && $dy > 0} {
        set free [expr {$free - double($dx) * $dy}]
      }
    }
    set count 0
    set used 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![string match CORE* [$master getType]] || ![$inst isPlaced]} continue
      set box_inst [$inst getBBox]
      set x [expr {([$box_inst xMin] + [$box_inst xMax]) / 2}]
      set y [expr {([$box_inst yMin] + [$box_inst yMax]) / 2}]
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        incr count
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    set scale [expr {double($dbu) * $dbu}]
    puts $out [format "%-15s %10d %12.0f %12.0f %7.1f%%" $name $count [expr {$used / $scale}] \
      [expr {$free / $scale}] [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]]
  }
  close $out
}

if {[info exists ::env(STRIP_DB)]} {
  read_db $::env(STRIP_DB)
  strip_density $::env(STRIP_REPORT)
}

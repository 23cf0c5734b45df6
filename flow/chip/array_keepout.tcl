# CELLS OVER THE SLICE ARRAY
# Cells that connect points on opposite sides of the array are placed over the slices or in the
# blocked channels, out of the legalizer's reach. Each is moved beside the array, to the side
# nearest the mean of the pins it connects to, keeping its other coordinate, and the legalizer
# takes it from there.
proc keep_out_of_array {} {
  set block [ord::get_db_block]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "trk_slice"} {
      lappend slices [$inst getBBox]
    }
  }
  set left [tcl::mathfunc::min {*}[lmap box $slices {$box xMin}]]
  set right [tcl::mathfunc::max {*}[lmap box $slices {$box xMax}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $slices {$box yMin}]]
  set top [tcl::mathfunc::max {*}[lmap box $slices {$box yMax}]]
  set margin [ord::microns_to_dbu 8.0]

  set moved 0
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set width [$box getDX]
    set height [$box getDY]
    set sum_x 0.0
    set sum_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 50} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [$other getAvgXY] found other_x other_y
        set sum_x [expr {$sum_x + $other_x}]
        set sum_y [expr {$sum_y + $other_y}]
        incr pins
      }
    }
    if {$pins} {
      set x [expr {round($sum_x / $pins)}]
      set y [expr {round($sum_y / $pins)}]
    }
    set exits [list \
      [list [expr {$left - $margin - $width}] [$box yMin]] \
      [list [expr {$right + $margin}] [$box yMin]] \
      [list [$box xMin] [expr {$bottom - $margin - $height}]] \
      [list [$box xMin] [expr {$top + $margin}]]]
    set best ""
    foreach location $exits {
      lassign $location exit_x exit_y
      set distance [expr {abs($exit_x - $x) + abs($exit_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set target $location
      }
    }
    $inst setLocation {*}$target
    incr moved
  }
  puts "Moved $moved cells from over the slice array to its strips"
}

keep_out_of_array

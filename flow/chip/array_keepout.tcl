# CELLS OVER THE SLICE ARRAY
# Cells that connect points on opposite sides of the array are placed over the slices or in the
# blocked channels, out of the legalizer's reach. Each is moved beside the array, keeping its
# other coordinate, and the legalizer takes it from there.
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

  # Cells over the array, joined into groups by the nets between them, so that a counter or
  # a compare whose cells landed there together leaves by one side and is not split across
  # the array.
  set inside {}
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    dict set inside [$inst getName] $inst
  }
  set parent [dict map {name inst} $inside {set name}]
  proc group_of {name} {
    upvar parent parent
    while {[dict get $parent $name] ne $name} {
      set name [dict get $parent $name]
    }
    return $name
  }
  dict for {name inst} $inside {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 50} continue
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {![dict exists $inside $other_name]} continue
        set root [group_of $name]
        set other_root [group_of $other_name]
        if {$root ne $other_root} {
          dict set parent $other_root $root
        }
      }
    }
  }

  # Each group goes to the side nearest the mean of the pins outside it, measured from the
  # group's centre.
  set groups [dict create]
  dict for {name inst} $inside {
    dict lappend groups [group_of $name] $inst
  }
  set moved 0
  dict for {root members} $groups {
    set centre_x 0.0
    set centre_y 0.0
    set sum_x 0.0
    set sum_y 0.0
    set pins 0
    foreach inst $members {
      set box [$inst getBBox]
      set centre_x [expr {$centre_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $members]}]
      set centre_y [expr {$centre_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $members]}]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 50} continue
        foreach other [$net getITerms] {
          if {[dict exists $inside [[$other getInst] getName]]} continue
          lassign [$other getAvgXY] found other_x other_y
          set sum_x [expr {$sum_x + $other_x}]
          set sum_y [expr {$sum_y + $other_y}]
          incr pins
        }
      }
    }
    set x [expr {$pins ? $sum_x / $pins : $centre_x}]
    set y [expr {$pins ? $sum_y / $pins : $centre_y}]
    set distances [dict create \
      W [expr {abs($left - $x) + abs($centre_y - $y)}] \
      E [expr {abs($right - $x) + abs($centre_y - $y)}] \
      S [expr {abs($bottom - $y) + abs($centre_x - $x)}] \
      N [expr {abs($top - $y) + abs($centre_x - $x)}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    foreach inst $members {
      set box [$inst getBBox]
      switch $side {
        W { $inst setLocation [expr {$left - $margin - [$box getDX]}] [$box yMin] }
        E { $inst setLocation [expr {$right + $margin}] [$box yMin] }
        S { $inst setLocation [$box xMin] [expr {$bottom - $margin - [$box getDY]}] }
        N { $inst setLocation [$box xMin] [expr {$top + $margin}] }
      }
      incr moved
    }
  }
  puts "Moved $moved cells in [dict size $groups] groups from over the slice array to its strips"
}

keep_out_of_array

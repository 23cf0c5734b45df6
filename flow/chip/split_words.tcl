# REGISTER WORDS SPLIT ACROSS THE ARRAY
# A counter whose inputs come from both sides of the slice array can be split by the global
# placer: in one build the drop counter of link 1 had bits 8 to 11 in the north strip and bits
# 12 to 15 in the south one, so that its carry and saturation went around the array three times
# (-2.575 ns at the tree stage, -0.370 ns at global route). Each register word (flops named
# BASE[i]) whose bits lie in opposite strips is joined on one side. The bits on the other side
# move there with the cells of the word's D-pin fan-in cones that lie on their side, so that the
# carry logic between the bits goes along and the logic of other units stays. Joined, the word
# crosses the array once on either side (its step comes from one side and its value is read on
# the other), so the side is the one whose 100 um window around its bits holds the least cell
# area once the moved cells are added: in a placement on the stand-in slice views, the side with
# more connections was the column channel's north mouth, already the densest window of the top,
# and the joined count took it from 67.2% to 73.3%. Between windows within two points of each
# other, the side with more connections is taken.
proc word_array_box {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "trk_slice"} { lappend boxes [$inst getBBox] }
  }
  return [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
    [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}

# Combinational cells in the fan-in of a register's D pin, through nets of few pins
proc fanin_cells {inst max_pins max_depth} {
  set found [dict create]
  set frontier [list $inst]
  for {set depth 0} {$depth < $max_depth} {incr depth} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
        if {$cell eq $inst && [[$iterm getMTerm] getName] ne "D"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > $max_pins} continue
        foreach other [$net getITerms] {
          if {![$other isOutputSignal]} continue
          set driver [$other getInst]
          if {![string match CORE* [[$driver getMaster] getType]] || [is_register $driver]} continue
          if {[dict exists $found [$driver getName]]} continue
          dict set found [$driver getName] 1
          lappend next $driver
        }
      }
    }
    set frontier $next
  }
  return [dict keys $found]
}

# Cell area over row area in the window of side 2 * HALF around (X, Y), with EXTRA cell area added
proc window_fill {block x y half extra} {
  set left [expr {$x - $half}]
  set right [expr {$x + $half}]
  set bottom [expr {$y - $half}]
  set top [expr {$y + $half}]
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {min($right, [$box xMax]) - max($left, [$box xMin])}]
    set dy [expr {min($top, [$box yMax]) - max($bottom, [$box yMin])}]
    if {$dx > 0 && $dy > 0} { set rows [expr {$rows + double($dx) * $dy}] }
  }
  if {$rows <= 0} { return 1.0 }
  set cells [expr {double($extra)}]
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx < $left || $cx >= $right || $cy < $bottom || $cy >= $top} continue
    set cells [expr {$cells + double([$box getDX]) * [$box getDY]}]
  }
  return [expr {$cells / $rows}]
}

proc centre_of {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sx [expr {$sx + $x / double([llength $insts])}]
    set sy [expr {$sy + $y / double([llength $insts])}]
  }
  return [list $sx $sy]
}

proc word_side {inst box} {
  lassign $box left bottom right top
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  # The strip whose edge of the array is nearest, for a cell outside the array
  set distances {}
  if {$x < $left} { lappend distances [list [expr {$left - $x}] W] }
  if {$x > $right} { lappend distances [list [expr {$x - $right}] E] }
  if {$y < $bottom} { lappend distances [list [expr {$bottom - $y}] S] }
  if {$y > $top} { lappend distances [list [expr {$y - $top}] N] }
  if {![llength $distances]} { return "" }
  return [lindex [lsort -integer -decreasing -index 0 $distances] 0 1]
}

proc word_root {parent_name name} {
  upvar $parent_name parent
  while {[dict get $parent $name] ne $name} { set name [dict get $parent $name] }
  return $name
}

proc bit_index {inst} {
  regexp {\\\[([0-9]+)\\\]\$_} [$inst getName] all index
  return $index
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

proc join_split_words {} {
  set block [ord::get_db_block]
  set box [word_array_box $block]
  lassign $box left bottom right top
  set margin [ord::microns_to_dbu 8.0]
  set half_window [ord::microns_to_dbu 50.0]
  set opposite [dict create N S S N E W W E]
  set max_pins 6
  set max_depth 6

  set words [dict create]
  foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    if {[regexp {^(.+)\\\[([0-9]+)\\\]\$_} [$inst getName] all base index]} {
      dict lappend words $base $inst
    }
  }

  # Bits of one base name form one word when they depend on at least two others of the name
  # through their D pins' fan-in, as a counter's bits do through the carry. Arrays of one bit a
  # link (no such dependence) and shift registers (one neighbour each) stay apart.
  set groups [dict create]
  dict for {base insts} $words {
    if {[llength $insts] < 4} continue
    set parent [dict create]
    set members [dict create]
    foreach inst $insts {
      dict set parent [$inst getName] [$inst getName]
      dict set members [$inst getName] 1
    }
    foreach inst $insts {
      set name [$inst getName]
      set sources [dict create]
      foreach cell [concat [list $name] [fanin_cells $inst $max_pins $max_depth]] {
        foreach iterm [[$block findInst $cell] getITerms] {
          if {[$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
          set net [$iterm getNet]
          if {$net eq "NULL"} continue
          foreach other [$net getITerms] {
            if {![$other isOutputSignal]} continue
            set driver [[$other getInst] getName]
            if {$driver ne $name && [dict exists $members $driver]} { dict set sources $driver 1 }
          }
        }
      }
      if {[dict size $sources] < 2} continue
      foreach source [dict keys $sources] {
        set a [word_root parent $name]
        set b [word_root parent $source]
        if {$a ne $b} { dict set parent $b $a }
      }
    }
    set by_root [dict create]
    foreach inst $insts {
      dict lappend by_root [word_root parent [$inst getName]] $inst
    }

    # A counter's upper bits can reach the lower ones only through nets of more pins than the
    # test follows, and were left out: bits 12 and 13 of link 1's status count stood in the south
    # strip with the other 14 in the north (-2.298 ns at the tree stage), and in another placement
    # bits 11 to 14 made a group of their own. Groups whose bits all lie within the index span of
    # the base's largest group join it, when that group has four bits or more. A packed array of
    # counters (four links' 8-bit counts under one name) keeps one group a counter, since each
    # lies outside the others' spans.
    set largest ""
    dict for {root members} $by_root {
      if {$largest eq "" || [llength $members] > [llength [dict get $by_root $largest]]} { set largest $root }
    }
    set span [lmap inst [dict get $by_root $largest] { bit_index $inst }]
    set low [tcl::mathfunc::min {*}$span]
    set high [tcl::mathfunc::max {*}$span]
    dict for {root members} $by_root {
      if {$root eq $largest || [llength [dict get $by_root $largest]] < 4} continue
      set inside 1
      foreach inst $members {
        set index [bit_index $inst]
        if {$index < $low || $index > $high} { set inside 0 }
      }
      if {$inside} {
        dict set by_root $largest [concat [dict get $by_root $largest] $members]
        dict unset by_root $root
      }
    }
    dict for {root members} $by_root {
      dict set groups "$base $root" $members
    }
  }

  set joined 0
  set moved 0
  dict for {key bits} $groups {
    set base [lindex $key 0]
    if {[llength $bits] < 4} continue
    set bits_by_name [dict create]
    foreach inst $bits { dict set bits_by_name [$inst getName] 1 }
    set by_side [dict create]
    foreach inst $bits {
      set side [word_side $inst $box]
      if {$side ne ""} { dict lappend by_side $side $inst }
    }
    set split ""
    foreach side {N E} {
      if {[dict exists $by_side $side] && [dict exists $by_side [dict get $opposite $side]]} { set split $side }
    }
    if {$split eq ""} continue

    # The word with its fan-in cones: its carry and saturation
    set word [dict create]
    foreach inst $bits {
      dict set word [$inst getName] $inst
      foreach name [fanin_cells $inst $max_pins $max_depth] {
        dict set word $name [$block findInst $name]
      }
    }

    # The side of the two that holds more of the cells the word connects to (the drivers of its
    # cones' inputs and the loads of its bits), so that fewer of its nets cross the array
    set outside [dict create N 0 S 0 E 0 W 0]
    dict for {name inst} $word {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set is_bit [dict exists $bits_by_name $name]
        if {[$iterm isOutputSignal] && !$is_bit} continue
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {[dict exists $word [$cell getName]]} continue
          if {![string match CORE* [[$cell getMaster] getType]]} continue
          set side [word_side $cell $box]
          if {$side ne ""} { dict incr outside $side }
        }
      }
    }
    set major $split
    set minor [dict get $opposite $split]
    if {[dict get $outside $minor] > [dict get $outside $major]} {
      set major $minor
      set minor $split
    }

    # The fill of each side's window once the other side's bits and cone cells are moved in
    set fill [dict create]
    foreach side [list $major $minor] {
      set area 0.0
      dict for {name cell} $word {
        if {[$cell getPlacementStatus] ne "PLACED" || [word_side $cell $box] ne [dict get $opposite $side]} continue
        set area [expr {$area + double([[$cell getBBox] getDX]) * [[$cell getBBox] getDY]}]
      }
      lassign [centre_of [dict get $by_side $side]] x y
      dict set fill $side [window_fill $block $x $y $half_window $area]
    }
    if {[dict get $fill $minor] < [dict get $fill $major] - 0.02} {
      set major $minor
      set minor [dict get $opposite $major]
    }
    set minority [dict get $by_side $minor]
    set majority [dict get $by_side $major]

    # The minority bits and the cells of the word's cones on their side
    set cone [dict create]
    foreach inst $minority { dict set cone [$inst getName] $inst }
    dict for {name cell} $word {
      if {[dict exists $cone $name] || [dict exists $bits_by_name $name]} continue
      if {[$cell getPlacementStatus] ne "PLACED" || [word_side $cell $box] ne $minor} continue
      dict set cone $name $cell
    }

    # The cone keeps its shape around the majority bits' centre, inside their strip.
    set from_x 0.0
    set from_y 0.0
    foreach inst $minority {
      lassign [$inst getLocation] x y
      set from_x [expr {$from_x + $x / double([llength $minority])}]
      set from_y [expr {$from_y + $y / double([llength $minority])}]
    }
    set to_x 0.0
    set to_y 0.0
    foreach inst $majority {
      lassign [$inst getLocation] x y
      set to_x [expr {$to_x + $x / double([llength $majority])}]
      set to_y [expr {$to_y + $y / double([llength $majority])}]
    }
    dict for {name inst} $cone {
      lassign [$inst getLocation] x y
      set cell [$inst getBBox]
      set x [expr {round($x - $from_x + $to_x)}]
      set y [expr {round($y - $from_y + $to_y)}]
      switch $major {
        N { set y [expr {max($y, $top + $margin)}] }
        S { set y [expr {min($y, $bottom - $margin - [$cell getDY])}] }
        E { set x [expr {max($x, $right + $margin)}] }
        W { set x [expr {min($x, $left - $margin - [$cell getDX])}] }
      }
      $inst setLocation $x $y
      incr moved
    }
    puts "Word $base: [llength $minority] of [llength $bits] bits joined from $minor to $major,\
      [expr {[dict size $cone] - [llength $minority]}] cells with them; connections by side $outside,\
      window fill after the join [lmap {side value} $fill {format "%s %.1f%%" $side [expr {100 * $value}]}]"
    incr joined
  }
  puts "Joined $joined register words split across the array, $moved cells moved"
}

# NETS AROUND THE ARRAY
# Every cell of the top lies in the ring of strips around the slice array. A net whose sinks lie on
# the side opposite its driver gets a Steiner tree through the middle of the array, where the
# slices leave no vertical track below TopMetal1, and the global router cannot move a Steiner
# point out of a blocked region. Each group of such sinks is therefore driven by a buffer of its
# own at the corner of its side nearest the driver, so that every net left has its pins on one
# side or on two adjacent sides, which the router can take around the array. The buffer stands on
# its sinks' side, CHIP_RING_REACH past the corner: at the corner point itself, the release's 31
# buffers of the south-west corner were legalized into the turning area that every net around the
# corner crosses, beside slice 0's snapshot pins.
proc array_box {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "trk_slice"} {
      lappend boxes [$inst getBBox]
    }
  }
  return [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
    [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}

# Sides of the array that a point outside it faces; a point in a corner faces two.
proc sides_of {x y box} {
  lassign $box left bottom right top
  set tolerance [ord::microns_to_dbu 1.0]
  set sides {}
  if {$x <= $left + $tolerance} { lappend sides W }
  if {$x >= $right - $tolerance} { lappend sides E }
  if {$y <= $bottom + $tolerance} { lappend sides S }
  if {$y >= $top - $tolerance} { lappend sides N }
  return $sides
}

proc facing {sides others} {
  set opposite [dict create W E E W S N N S]
  foreach side $sides {
    foreach other $others {
      if {$other ne [dict get $opposite $side]} {
        return 1
      }
    }
  }
  return 0
}

proc split_around_array {} {
  set block [ord::get_db_block]
  set box [array_box $block]
  lassign $box left bottom right top
  set margin [ord::microns_to_dbu 12.0]
  set reach [ord::microns_to_dbu $::env(CHIP_RING_REACH)]
  # Corner point and the two sides that meet there
  set corners [dict create \
    SW [list $left $bottom W S] SE [list $right $bottom E S] \
    NW [list $left $top W N] NE [list $right $top E N]]
  # Where a buffer of each side stands at each corner: outside the array by the margin, and along
  # the side by the reach
  set places [dict create]
  dict for {corner where} $corners {
    lassign $where x y
    set inward_x [expr {$x == $left ? 1 : -1}]
    set inward_y [expr {$y == $bottom ? 1 : -1}]
    dict set places $corner,W [list [expr {$left - $margin}] [expr {$y + $inward_y * $reach}]]
    dict set places $corner,E [list [expr {$right + $margin}] [expr {$y + $inward_y * $reach}]]
    dict set places $corner,S [list [expr {$x + $inward_x * $reach}] [expr {$bottom - $margin}]]
    dict set places $corner,N [list [expr {$x + $inward_x * $reach}] [expr {$top + $margin}]]
  }
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set count 0
  set index 0
  set split_nets 0

  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    if {[$net isDoNotTouch]} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || ![llength $sinks]} continue
    if {[$net getName] eq "u_host.tx_clk_div"} continue
    if {[regexp {^u_pad_(core_clk|rx_clk)} [[$driver getInst] getName]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set driver_sides [sides_of $driver_x $driver_y $box]
    if {![llength $driver_sides]} continue

    set groups [dict create]
    foreach sink $sinks {
      if {[[$sink getMTerm] getSigType] eq "CLOCK"} continue
      lassign [$sink getAvgXY] found x y
      set sides [sides_of $x $y $box]
      if {![llength $sides] || [facing $driver_sides $sides]} continue
      dict lappend groups [lindex $sides 0] $sink
    }
    if {![dict size $groups]} continue
    incr split_nets

    dict for {side group} $groups {
      set best ""
      dict for {corner where} $corners {
        lassign $where x y first second
        if {$side ni [list $first $second]} continue
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set place [dict get $places $corner,$side]
        }
      }
      while {[$block findInst "ring_buffer_$index"] ne "NULL" || [$block findNet "ring_net_$index"] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $master "ring_buffer_$index"]
      set output [odb::dbNet_create $block "ring_net_$index"]
      incr count
      [$buffer findITerm X] connect $output
      foreach sink $group {
        $sink disconnect
        $sink connect $output
      }
      [$buffer findITerm A] connect $net
      $buffer setLocation {*}$place
      $buffer setPlacementStatus PLACED
    }
  }
  global_connect
  puts "Split $split_nets nets across the array with $count corner buffers"
}

split_around_array

# NETS ACROSS THE ARRAY, AROUND ITS CORNER
# Sourced after ring_buffers.tcl before the global route. A buffer that split_around_array puts on
# the sinks' side stands on the side opposite the driver when the driver faces one side only, so
# its net still runs from one side of the array to the other. The router takes such a net around
# the array, but the repair after the global route buffers it along its Steiner tree, through the
# middle of the array: on the tree that the fixed environment gave (runs, Release 1.0.1), three
# wire buffers of the east and west strips' nets to the north corners' ring buffers stood 900 um
# inside the array and stopped the repair (DPL-0036). Each such group of sinks is therefore
# driven by a buffer on the side between, at the corner of the driver's side nearest the driver,
# where split_around_array would put a buffer of that side (CHIP_RING_REACH along it), so that
# every net left joins adjacent sides.
proc split_opposite_sides {} {
  set block [ord::get_db_block]
  set box [array_box $block]
  lassign $box left bottom right top
  set margin [ord::microns_to_dbu 12.0]
  set reach [ord::microns_to_dbu $::env(CHIP_RING_REACH)]
  set opposite [dict create W E E W S N N S]
  # Corner point, its two sides, and where a buffer of each side stands there
  set corners [dict create \
    SW [list $left $bottom W S] SE [list $right $bottom E S] \
    NW [list $left $top W N] NE [list $right $top E N]]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set count 0
  set index 0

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
    if {[llength $driver_sides] != 1} continue
    set driver_side [lindex $driver_sides 0]

    # Sinks on the side opposite the driver's, facing no other side
    set group {}
    foreach sink $sinks {
      if {[[$sink getMTerm] getSigType] eq "CLOCK"} continue
      lassign [$sink getAvgXY] found x y
      set sides [sides_of $x $y $box]
      if {$sides eq [list [dict get $opposite $driver_side]]} {
        lappend group $sink
      }
    }
    if {![llength $group]} continue

    # The corner of the driver's side nearest the driver, and the side between
    set best ""
    dict for {corner where} $corners {
      lassign $where x y first second
      if {$driver_side ni [list $first $second]} continue
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set between [expr {$first eq $driver_side ? $second : $first}]
        set inward_x [expr {$x == $left ? 1 : -1}]
        set inward_y [expr {$y == $bottom ? 1 : -1}]
        switch $between {
          N { set place [list [expr {$x + $inward_x * $reach}] [expr {$top + $margin}]] }
          S { set place [list [expr {$x + $inward_x * $reach}] [expr {$bottom - $margin}]] }
          W { set place [list [expr {$left - $margin}] [expr {$y + $inward_y * $reach}]] }
          E { set place [list [expr {$right + $margin}] [expr {$y + $inward_y * $reach}]] }
        }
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
  global_connect
  puts "Took $count nets from one side of the array to the other around a corner with a buffer between"
}

split_opposite_sides

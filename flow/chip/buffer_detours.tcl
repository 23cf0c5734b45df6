# BUFFER TREES THAT DOUBLE BACK
# Sourced before the ring buffers, on the tree's database. The placement's repair buffers a long
# net along its Steiner tree, which crosses the slice array, and keep_out_of_array then moves each
# buffer that stood over the array to the strip nearest its pins. A sink can then hang behind a
# buffer in another strip although an earlier buffer of the same chain stands beside it. On the
# signed-off slice's views one of receiver 1's nets ran from the north strip down the west strip
# to a buffer in the south strip, and from there back up the west strip to a gate 365 um from the
# chain's first west buffer: 2.75 ns, and the global route's setup read -1.462 ns at slow on it.
# Each sink of a buffer's net is therefore moved to the output of the chain's buffer or driver
# nearest to it, if that is 300 um nearer than its driver and the two face a common
# side of the array or the same one (a path between them then runs in the strips). Only plain
# buffers are walked, so no inversion, hold delay or tree cell changes; the clock network, the
# dont-touch nets and the ports' nets are left alone. The repairs after the global route then
# size and buffer the chains again on the route's parasitics. Sourced after ring_buffers.tcl,
# whose array_box, sides_of and facing it uses.

proc detour_walkable {inst} {
  if {$inst eq "NULL" || [$inst isDoNotTouch]} { return 0 }
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return 0 }
  return [regexp {^(place|wire|rebuffer|split|ring_buffer_)} [$inst getName]]
}

proc detour_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc detour_plain_net {net} {
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} { return 0 }
  if {[$net isDoNotTouch] || [llength [$net getBTerms]]} { return 0 }
  if {[string match clknet* [$net getName]]} { return 0 }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

proc take_buffer_detours {} {
  set block [ord::get_db_block]
  set box [array_box $block]
  set gain [ord::microns_to_dbu 300.0]
  set moves {}
  foreach net [$block getNets] {
    if {![detour_plain_net $net]} continue
    set driver [detour_driver $net]
    if {$driver eq "NULL" || ![detour_walkable [$driver getInst]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    # The chain's earlier outputs, nearest first
    set chain {}
    set inst [$driver getInst]
    for {set depth 0} {$depth < 32} {incr depth} {
      set up_net [[$inst findITerm A] getNet]
      if {![detour_plain_net $up_net]} break
      set up [detour_driver $up_net]
      if {$up eq "NULL"} break
      lappend chain $up
      set inst [$up getInst]
      if {![detour_walkable $inst]} break
    }
    if {![llength $chain]} continue
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      lassign [$sink getAvgXY] found x y
      set sink_sides [sides_of $x $y $box]
      if {![llength $sink_sides]} continue
      set now [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      set best ""
      foreach up $chain {
        lassign [$up getAvgXY] found up_x up_y
        if {![facing $sink_sides [sides_of $up_x $up_y $box]]} continue
        set distance [expr {abs($x - $up_x) + abs($y - $up_y)}]
        if {$distance + $gain < $now && ($best eq "" || $distance < [lindex $best 1])} {
          set best [list $up $distance]
        }
      }
      if {$best ne ""} {
        lappend moves [list $sink [lindex $best 0] $now [lindex $best 1]]
      }
    }
  }
  foreach move $moves {
    lassign $move sink up now distance
    set target [$up getNet]
    puts [format "Detour: %s/%s from %s (%.0f um) to %s (%.0f um)" \
      [[$sink getInst] getName] [[$sink getMTerm] getName] [[$sink getNet] getName] \
      [ord::dbu_to_microns $now] [$target getName] [ord::dbu_to_microns $distance]]
    $sink disconnect
    $sink connect $target
  }
  puts "Moved [llength $moves] sinks from buffers that double back to an earlier buffer of their chain"
}

take_buffer_detours

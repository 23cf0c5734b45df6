# CLOCK BANDS
# Over the track macro Metal1 to Metal3 are blocked and Metal4 holds its supply pins, so a clock
# wire between the bands above and below it routes through a channel at one of its ends. The
# placement estimate draws that wire straight across, and the tree was balanced against wires
# that routed several times longer. Each clock net therefore reaches its loads across the macro
# through a buffer in the nearer channel, where the estimate and the route agree.
set block [ord::get_db_block]
set core [$block getCoreArea]

# BANDS AND CHANNELS
# A macro divides two bands when there are rows both above and below it.
set ::clock_band_middles {}
set macro_left ""
set macro_right ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set macro_left [expr {$macro_left eq "" ? [$box xMin] : min($macro_left, [$box xMin])}]
  set macro_right [expr {$macro_right eq "" ? [$box xMax] : max($macro_right, [$box xMax])}]
  if {[$box yMin] > [$core yMin] && [$box yMax] < [$core yMax]} {
    lappend ::clock_band_middles [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {![llength $::clock_band_middles]} {
  utl::error FLW 950 "no macro divides the core into bands"
}
set ::clock_band_middles [lsort -real $::clock_band_middles]
set channel_x [list [expr {([$core xMin] + $macro_left) / 2}] [expr {($macro_right + [$core xMax]) / 2}]]

proc clock_band {y} {
  return [llength [lmap middle $::clock_band_middles { expr {$middle < $y ? 1 : [continue]} }]]
}

# CLOCK PINS AND BUFFERS
# Register clock pins and macro pins end a clock net. Any other load (a clock gate) starts one.
proc clock_register {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return 0
  }
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {$pin ne "" && [get_property $pin is_register_clock]}]
}

proc clock_sink {iterm} {
  return [expr {[[[$iterm getInst] getMaster] isBlock] || [clock_register $iterm]}]
}

# The tree builder skips a net that already holds a buffer of its own making, so each new buffer
# is marked as part of the netlist.
proc clock_band_buffer {net pins x y} {
  insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkchannel_buf -net_name clkchannel_net
  set load [sta::sta_to_db_pin [lindex $pins 0]]
  set buffer [[[$load getNet] getFirstOutput] getInst]
  [$load getNet] setSigType CLOCK
  $buffer setSourceType NETLIST
  return $buffer
}

# The tree builder keeps one sink for each location, so buffers in the same channel stand two
# rows apart.
proc clock_band_slot {x y} {
  set taken [expr {[info exists ::clock_band_slots($x)] ? $::clock_band_slots($x) : 0}]
  set ::clock_band_slots($x) [expr {$taken + 1}]
  set step [ord::microns_to_dbu 7.56]
  return [expr {$y + ($taken % 2 ? -1 : 1) * (($taken + 1) / 2) * $step}]
}

proc clock_band_pins {members} {
  return [lmap member $members { get_pins "[[[lindex $member 0] getInst] getName]/[[[lindex $member 0] getMTerm] getName]" }]
}

# CLOCK NETS
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [clock_sink $iterm]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
}

# FAR LOADS
# A net belongs to the band of its driver. The clock port stands in a channel, so the root net
# belongs to the band that holds most of its loads.
foreach net $nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend loads [clock_band $y] [list $iterm $x $y]
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found driver_x driver_y
    set home [clock_band $driver_y]
  } else {
    set driver_x [[[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox] xCenter]
    set home ""
    dict for {band members} $loads {
      if {$home eq "" || [llength $members] > [llength [dict get $loads $home]]} { set home $band }
    }
  }

  # Far registers share one buffer, below which the tree builder grows their tree. A macro or a
  # clock gate gets a buffer of its own, since the builder would put a macro tree of two levels
  # in front of a gate whose own tree is already deep.
  set split 0
  dict for {band members} $loads {
    if {$band == $home} continue
    set far_x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
    set detours [lmap x $channel_x { list $x [expr {abs($x - $driver_x) + abs($x - $far_x)}] }]
    set x [lindex [lsort -real -index 1 $detours] 0 0]
    set y [lindex $::clock_band_middles [expr {min($band, $home)}]]
    set groups [list [lmap member $members { expr {[clock_register [lindex $member 0]] ? $member : [continue]} }]]
    foreach member $members {
      if {![clock_register [lindex $member 0]]} { lappend groups [list $member] }
    }
    foreach group $groups {
      if {![llength $group]} continue
      set channel_buffer [clock_band_buffer $net [clock_band_pins $group] $x [clock_band_slot $x $y]]

      # The edge at the end of the channel wire is too slow for a macro clock pin (172 ps at
      # typical), so the pin gets a buffer beside it.
      set load [lindex $group 0 0]
      if {[[[$load getInst] getMaster] isBlock]} {
        clock_band_buffer [$load getNet] [clock_band_pins $group] [lindex $group 0 1] [lindex $group 0 2]
      }
      if {$driver ne "NULL"} {
        clock_band_buffer $net [get_pins "[$channel_buffer getName]/A"] $driver_x $driver_y
      }
      incr split
    }
    puts [format "Clock net %s: %d loads in band %d driven from the channel at (%.1f, %.1f)" \
      [$net getName] [llength $members] $band [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }

  # A clock gate is too weak for the wire to the channel, so buffers beside it drive both its
  # near and its far loads. The tree builder leaves the gate's own net to them.
  if {$split && $driver ne "NULL"} {
    if {[dict exists $loads $home]} {
      clock_band_buffer $net [clock_band_pins [dict get $loads $home]] $driver_x $driver_y
    }
    set_cts_config -skip_nets [$net getName]
  }
}

# CLOCK NETS ACROSS THE MACROS
# Branch points of the tree that fall over a macro are legalized beside it, and their buffers then
# drive registers on the far side through a channel beside the macro, several times the estimated
# wire. Such a buffer moves to its sinks when all of them lie across the macro. Otherwise the far
# sinks get a buffer of their own at their centroid.
set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set ::macro_left [tcl::mathfunc::min {*}[lmap macro $macros { [$macro getBBox] xMin }]]
set ::macro_right [tcl::mathfunc::max {*}[lmap macro $macros { [$macro getBBox] xMax }]]
set ::macro_middles [lmap macro $macros { expr {([[$macro getBBox] yMin] + [[$macro getBBox] yMax]) / 2} }]

# Bands are counted from the bottom, one step for each macro below the point. A point in the
# channels beside the macros reaches every band, so it counts as -1 and never splits a net.
proc band {x y} {
  if {$x < $::macro_left || $x > $::macro_right} {
    return -1
  }
  return [llength [lmap middle $::macro_middles { expr {$middle < $y ? 1 : [continue]} }]]
}

set clock_buffer sg13g2_buf_8
set moved 0
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set driver ""
  set far {}
  set near 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      set driver_band [band $x $y]
    } else {
      dict lappend far [band $x $y] [list $iterm $x $y]
    }
  }
  if {$driver eq "" || $driver_band < 0} continue
  if {[dict exists $far $driver_band]} {
    set near [llength [dict get $far $driver_band]]
    dict unset far $driver_band
  }
  if {[dict exists $far -1]} {
    incr near [llength [dict get $far -1]]
    dict unset far -1
  }
  if {![dict size $far]} continue

  set driver_inst [$driver getInst]
  set movable [expr {$near == 0 && [dict size $far] == 1 && [string match sg13g2_buf_* [[$driver_inst getMaster] getName]]}]
  dict for {sink_band sinks} $far {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / [llength $sinks]}]
    if {$movable} {
      set master [$driver_inst getMaster]
      $driver_inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $driver_inst setPlacementStatus PLACED
      incr moved
      continue
    }
    set pins [lmap sink $sinks { get_pins "[[[lindex $sink 0] getInst] getName]/[[[lindex $sink 0] getMTerm] getName]" }]
    insert_buffer -buffer_cell $clock_buffer -net [$net getName] -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkband_buf_$split -net_name clkband_net_$split
    incr split
  }
}
foreach net [$block getNets] {
  if {[string match clkband_net_* [$net getName]]} { $net setSigType CLOCK }
}
puts "Clock nets across the macros: $moved buffers moved to their sinks, $split buffers added"

# LATENCY PADDING
# The tree builder pads early branches with chains of delay buffers, counted before any chain
# exists. Each chain takes load off the net above it and so speeds up the unpadded branches,
# which left the padded ones about one buffer (0.1 ns) late. A branch below a delay buffer moves
# up to the buffer's input while its sinks lie more than half a buffer above the mean arrival,
# unless one of them would then become the earliest sink or the net above would pass the
# fanout limit of 8.
set ::latency_sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set ::latency_sinks [sta::sta_to_db_pin $pin] $pin
}

proc sinks_below {iterm} {
  if {[dict exists $::latency_sinks $iterm]} {
    return [list [dict get $::latency_sinks $iterm]]
  }
  set found {}
  foreach output [[$iterm getInst] getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} { lappend found {*}[sinks_below $load] }
    }
  }
  return $found
}

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

set moved_up 0
set removed 0
while {1} {
  estimate_parasitics -placement
  set arrivals [lmap pin [dict values $::latency_sinks] { late_arrival $pin }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set earliest [tcl::mathfunc::min {*}$arrivals]

  set chosen ""
  set chosen_excess 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    if {[llength [[[$inst findITerm A] getNet] getITerms]] > 8} continue
    set delay [expr {[late_arrival [get_pins [$inst getName]/X]] - [late_arrival [get_pins [$inst getName]/A]]}]
    foreach load [[[$inst findITerm X] getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set below [lmap pin [sinks_below $load] { late_arrival $pin }]
      if {![llength $below]} continue
      set excess [expr {[tcl::mathop::+ {*}$below] / [llength $below] - $mean}]
      if {$excess > $delay / 2 && [tcl::mathfunc::min {*}$below] - $delay >= $earliest && $excess > $chosen_excess} {
        set chosen [list $inst $load]
        set chosen_excess $excess
      }
    }
  }
  if {$chosen eq ""} break

  lassign $chosen inst load
  set output [$load getNet]
  $load disconnect
  $load connect [[$inst findITerm A] getNet]
  incr moved_up
  if {[llength [$output getITerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts [format "Latency padding: %d branches moved up, %d delay buffers removed, clock pins from %.3f to %.3f ns" \
  $moved_up $removed $earliest [tcl::mathfunc::max {*}$arrivals]]

# PORT BUDGETS ON THE TREE
# The SDC is read again once the tree exists, so that every port delay counts from the
# registers' mean clock arrival instead of the ideal edge.
set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

# SUPPLIES OF NEW CELLS
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max

# RECEIVE CLOCK BRANCHES
# Each rx_clk pad drives two buffers beside it. The spine buffer drives the eight capture flops on
# a spine along the core edge, which the capture placement made symmetric about the clock pad. The
# branch buffer takes the rest of the receiver onto a net of its own, on which the tree builder
# works. The spine is left out of the tree builder's nets, since a tree on it would move clock
# insertion away from the data lanes' delay, and the hook after the tree checks its loads.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set spine_master [[ord::get_db] findMaster sg13g2_buf_16]

proc pad_output {block pad} {
  set inst [$block findInst $pad]
  if {$inst eq "NULL"} { utl::error FLW 930 "pad $pad is missing" }
  return [$inst findITerm p2c]
}

# The tree builder moves the driver of each net that it builds to the middle of the net's sinks.
# It took the branch buffers up to 1.6 mm from their pads, whose nets then carried up to 392 fF
# and 1.09 ns of slew, and link 3's insertion reached 3.58 ns. Each branch buffer therefore stands
# FIRM on the free site nearest its pad.
proc place_beside {block inst x y} {
  set reach [ord::microns_to_dbu 150]
  set width [[$inst getMaster] getWidth]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set taken {}
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] ni {FIRM FIXED LOCKED}} continue
    set box [$other getBBox]
    if {[$box xMax] < $x - 2 * $reach || [$box xMin] > $x + 2 * $reach} continue
    if {[$box yMax] < $y - 2 * $reach || [$box yMin] > $y + 2 * $reach} continue
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if {abs($row_y - $y) > $reach} continue
    set left [$box xMin]
    set right [expr {[$box xMax] - $width}]
    set start [expr {max($left, min($x, $right))}]
    set start [expr {$left + (($start - $left) / $site_width) * $site_width}]
    for {set step 0} {$step < 400} {incr step} {
      set offset [expr {(($step + 1) / 2) * $site_width * (($step % 2) ? 1 : -1)}]
      set site_x [expr {$start + $offset}]
      if {$site_x < $left || $site_x > $right} continue
      set free 1
      foreach other $taken {
        lassign $other x0 y0 x1 y1
        if {$site_x < $x1 && $site_x + $width > $x0 && $row_y < $y1 && [$box yMax] > $y0} {
          set free 0
          break
        }
      }
      if {!$free} continue
      set distance [expr {abs($site_x - $x) + abs($row_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $site_x $row_y [$row getOrient]]
      }
      break
    }
  }
  if {$best eq ""} { utl::error FLW 939 "no free site near [$inst getName]" }
  lassign $best distance site_x row_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $row_y
  $inst setPlacementStatus FIRM
  return [ord::dbu_to_microns $distance]
}

foreach k {0 1 2 3} {
  set clock_pin [pad_output $block u_pad_rx_clk$k.u_cell]
  set spine [$clock_pin getNet]

  set capture {}
  foreach bit {0 1 2 3 4 5 6 7} {
    set data [[pad_output $block u_pad_rx_data${k}_$bit.u_cell] getNet]
    foreach iterm [$data getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} { lappend capture $inst }
    }
  }
  if {[llength $capture] != 8} { utl::error FLW 931 "link $k has [llength $capture] capture flops" }

  set tree [odb::dbNet_create $block "u_link$k.rx_clk_tree"]
  set buffer [odb::dbInst_create $block $buffer_master "u_link$k.rx_clk_branch"]
  [$buffer findITerm A] connect $spine
  [$buffer findITerm X] connect $tree
  lassign [$clock_pin getAvgXY] found x y
  set distance [place_beside $block $buffer [expr {int($x)}] [expr {int($y)}]]

  set capture_net [odb::dbNet_create $block "u_link$k.rx_clk_capture"]
  set driver [odb::dbInst_create $block $spine_master "u_link$k.rx_clk_spine"]
  [$driver findITerm A] connect $spine
  [$driver findITerm X] connect $capture_net
  $driver setLocation [expr {int($x)}] [expr {int($y)}]
  $driver setPlacementStatus PLACED

  set moved 0
  foreach iterm [$spine getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $buffer || $inst eq $driver || [$iterm isOutputSignal]} continue
    $iterm disconnect
    if {$inst in $capture} {
      $iterm connect $capture_net
    } else {
      $iterm connect $tree
      incr moved
    }
  }
  puts "link $k: 8 capture flops on [$capture_net getName], $moved pins on [$tree getName], branch buffer $distance um from the pad"
}

# CORE CLOCK TRUNK
# The top's registers lie in four strips around the slice array, and a tree built over that ring
# put its branch points over the slices (5.1 ns of insertion once they were moved out). The trunk
# is built here instead, up the column channel to its crossing with the row channel, where four
# arms run to a tap in the middle of each strip at about equal length. The tree builder then works
# on each tap's net within its strip. The slices hang on the arms, and the reset to the slices
# follows the trunk.
proc place_fixed_cell {block master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      return $inst
    }
  }
  utl::error FLW 935 "no row for $name at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
}

# A net never takes an instance's name: the netlist written from the layout could not hold the two
# apart, and the extraction gave such nets partial parasitics.
proc drive {block driver loads net_name} {
  if {[$block findInst $net_name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
    utl::error FLW 938 "the name $net_name is taken"
  }
  set net [odb::dbNet_create $block $net_name]
  [$driver findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

set slices [lmap name {u_slice0 u_slice1 u_slice2 u_slice3} {$block findInst $name}]
set boxes [lmap inst $slices {$inst getBBox}]
set array_left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set array_right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set array_bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set array_top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set column_left [[lindex $boxes 0] xMax]
set column_right [[lindex $boxes 3] xMin]
set crossing_y [expr {([[lindex $boxes 0] yMax] + [[lindex $boxes 1] yMin]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clock_pins [lmap inst $slices {$inst findITerm core_clk}]
set reset_pins [lmap inst $slices {$inst findITerm rst_n}]
set low_y [lindex [[lindex $clock_pins 0] getAvgXY] 2]
set high_y [lindex [[lindex $clock_pins 1] getAvgXY] 2]

# The trunk's cells stand from the first site of the column channel's rows, which start a halo
# away from the slices.
set x0 {}
set column_middle [expr {($column_left + $column_right) / 2}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$column_middle >= [$box xMin] && $column_middle < [$box xMax] && $low_y >= [$box yMin] && $low_y < [$box yMax]} {
    set x0 [$box xMin]
  }
}
if {$x0 eq ""} { utl::error FLW 946 "no row in the column channel at the slices' clock pins" }
set step [expr {[[[ord::get_db] findMaster sg13g2_buf_16] getWidth]}]

# The reset synchronizer and its scan bypass move to the column channel's south mouth before the
# registers are sorted by strip, so that they join the south strip's tree.
proc is_buffer {inst} {
  return [string match sg13g2_buf* [[$inst getMaster] getName]]
}

set reset_root_net [[lindex $reset_pins 0] getNet]
while 1 {
  set driver ""
  foreach iterm [$reset_root_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![is_buffer $driver]} break
  set reset_root_net [[$driver findITerm A] getNet]
}
if {$driver eq ""} { utl::error FLW 937 "the slices' reset has no driver" }

set mouth_x [expr {($column_left + $column_right) / 2 + 4 * $step}]
set reset_cells {}
set pending [list $driver]
set depth 0
while {[llength $pending] && $depth < 12} {
  set next {}
  foreach inst $pending {
    if {$inst in $reset_cells} continue
    lappend reset_cells $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach source [[$iterm getNet] getITerms] {
        set cell [$source getInst]
        if {![$source isOutputSignal] || [[$cell getMaster] isPad] || [[$cell getMaster] isSequential]} continue
        lappend next $cell
      }
    }
  }
  set pending $next
  incr depth
}
foreach inst [$block getInsts] {
  if {[string match u_reset_sync.* [$inst getName]]} {
    lappend reset_cells $inst
  }
}
# Each cell gets a place of its own: the tree builder dropped one of two clock sinks that stood on
# one point (the synchronizer's first stage lost its clock pin).
set offset 0
foreach inst [lsort -unique $reset_cells] {
  $inst setLocation [expr {$mouth_x + $offset}] [expr {$array_bottom - 4 * $row_height}]
  incr offset [[$inst getMaster] getWidth]
}

# Divider at the root
# The host clock divider, its clock mux and its feedback inverter move beside the trunk root at the
# channel's south mouth. Clocked there from the pad's net, the divider starts tx_clk_div 0.7 ns
# after the root instead of after 2.1 mm of pad wire to the east strip, and tx_clk_div then runs
# on a trunk of its own beside the core trunk. The mux's core_clk input, used in shift, stays on
# the pad's net as well.
set pad_net [[[$block findInst u_pad_core_clk.u_cell] findITerm p2c] getNet]
set mux [$block findInst u_host.u_clock_mux.u_cell]
if {$mux eq "NULL"} { utl::error FLW 947 "the host clock mux is missing" }
set divider ""
set net [[$mux findITerm A0] getNet]
while {$divider eq ""} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} break
  if {[is_buffer $driver]} {
    set net [[$driver findITerm A] getNet]
  } else {
    set divider $driver
  }
}
if {$divider eq "" || ![[$divider getMaster] isSequential]} {
  utl::error FLW 948 "no divider register drives the host clock mux"
}
set feedback ""
foreach iterm [[[$divider findITerm D] getNet] getITerms] {
  if {[$iterm isOutputSignal]} { set feedback [$iterm getInst] }
}
set offset [expr {3 * $step}]
foreach inst [list $divider $mux $feedback] {
  if {$inst eq ""} continue
  $inst setLocation [expr {$column_middle - $offset}] [expr {$array_bottom - 8 * $row_height}]
  $inst setPlacementStatus PLACED
  set offset [expr {$offset - [[$inst getMaster] getWidth]}]
}
set divider_clock [$divider findITerm CLK]
if {[$divider_clock getNet] ne $pad_net} {
  $divider_clock disconnect
  $divider_clock connect $pad_net
}
puts "[$divider getName] and [$mux getName] moved to the south mouth on [$pad_net getName]"

# Sinks by strip
# The snapshot buffers' clock pins leave the strip nets here and hang on register leaves once the
# tree is built (repair_clocked.tcl). On a strip net the tree builder gave them a macro tree of
# four levels against the registers' nine, which clocked them 0.45 ns before the earliest register.
set sinks [dict create west {} east {} south {} north {}]
set memory_pins 0
foreach iterm [$pad_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || $inst in $slices || $inst eq $mux || $inst eq $divider} continue
  if {[[$inst getMaster] isBlock]} {
    $iterm disconnect
    incr memory_pins
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {$x < $array_left} {
    dict lappend sinks west $iterm
  } elseif {$x > $array_right} {
    dict lappend sinks east $iterm
  } elseif {$y < ($array_bottom + $array_top) / 2} {
    dict lappend sinks south $iterm
  } else {
    dict lappend sinks north $iterm
  }
}
puts "$memory_pins memory clock pins held back for the register leaves"

# Trunk up the channel
set mouth_y [expr {$array_bottom - 2 * $row_height}]
set root [place_fixed_cell $block sg13g2_buf_16 core_clk_trunk_root $column_middle $mouth_y]
[$root findITerm A] connect $pad_net
set repeater [place_fixed_cell $block sg13g2_buf_16 core_clk_trunk_repeater $x0 $low_y]
set trunk [drive $block $root [list [$repeater findITerm A]] core_clk_trunk]

# Crossing and arms
# The slices hang on the arms' net, one buffer a channel length below the crossing for slices 0
# and 3 and one above it for slices 1 and 2, so that both pairs see the same path and their own
# insertion of about 1.5 ns ends with the top's registers. Hung on the trunk ahead of the
# crossing, the upper pair's pins came 0.2 ns after the lower pair's.
set arm_west [place_fixed_cell $block sg13g2_buf_8 core_clk_arm_west $x0 [expr {$crossing_y + $row_height}]]
set centre [place_fixed_cell $block sg13g2_buf_8 core_clk_centre [expr {$x0 + [[$arm_west getMaster] getWidth]}] [expr {$crossing_y + $row_height}]]
set arm_east [place_fixed_cell $block sg13g2_buf_16 core_clk_arm_east $x0 $crossing_y]
set arm_south [place_fixed_cell $block sg13g2_buf_8 core_clk_arm_south $x0 [expr {$crossing_y - $row_height}]]
set arm_north [place_fixed_cell $block sg13g2_buf_8 core_clk_arm_north [expr {$x0 + [[$arm_south getMaster] getWidth]}] [expr {$crossing_y - $row_height}]]
set low_slices [place_fixed_cell $block sg13g2_buf_16 core_clk_slices_low $x0 [expr {$low_y - $row_height}]]
set high_slices [place_fixed_cell $block sg13g2_buf_8 core_clk_slices_high $x0 $high_y]
drive $block $repeater [list [$centre findITerm A]] core_clk_crossing
drive $block $centre [lmap inst [list $arm_west $arm_east $arm_south $arm_north $low_slices $high_slices] {$inst findITerm A}] core_clk_arms
drive $block $low_slices [list [lindex $clock_pins 0] [lindex $clock_pins 3]] core_clk_slices_low_out
drive $block $high_slices [list [lindex $clock_pins 1] [lindex $clock_pins 2]] core_clk_slices_high_out
set gap [ord::microns_to_dbu 4.0]
set taps [dict create \
  west [list [expr {$array_left - $gap - $step}] $crossing_y $arm_west] \
  east [list [expr {$array_right + $gap}] $crossing_y $arm_east] \
  south [list [expr {$column_middle - $step}] [expr {$array_bottom - 2 * $row_height}] $arm_south] \
  north [list $column_middle [expr {$array_top + 2 * $row_height}] $arm_north]]
dict for {strip where} $taps {
  lassign $where x y arm
  set tap [place_fixed_cell $block sg13g2_buf_16 core_clk_tap_$strip $x $y]
  drive $block $arm [list [$tap findITerm A]] core_clk_arm_${strip}_out
  drive $block $tap [dict get $sinks $strip] core_clk_$strip
  puts "core_clk_$strip: [llength [dict get $sinks $strip]] sinks"
}

# DIVIDED CLOCK TRUNK
# tx_clk_div's registers stand in three groups: the host's in the east strip and the snapshot's
# word registers in the south and north strips. From a root beside its mux, one arm runs up the
# channel through the free rows beside the slices' clock buffers to a tap in the north strip, and
# one along the south strip to the array's south-east corner, where it parts for taps in the
# east and south strips. The tree builder works on each tap's net within its strip. A single
# tree over the three groups was eleven levels deep and clocked the host registers up to 0.9 ns
# after the core registers.
set divided_net [[$mux findITerm X] getNet]
set divided_sinks [dict create east {} south {} north {}]
foreach iterm [$divided_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  if {$x < $array_left} {
    utl::error FLW 949 "tx_clk_div sink [[$iterm getInst] getName] in the west strip has no tap"
  } elseif {$x > $array_right} {
    dict lappend divided_sinks east $iterm
  } elseif {$y < ($array_bottom + $array_top) / 2} {
    dict lappend divided_sinks south $iterm
  } else {
    dict lappend divided_sinks north $iterm
  }
}
foreach iterm [$divided_net getITerms] {
  if {![$iterm isOutputSignal]} { $iterm disconnect }
}
set divided_root [place_fixed_cell $block sg13g2_buf_16 tx_clk_div_root [expr {$column_middle - 2 * $step}] [expr {$array_bottom - 4 * $row_height}]]
[$divided_root findITerm A] connect $divided_net
set channel_low [place_fixed_cell $block sg13g2_buf_16 tx_clk_div_channel_low $x0 [expr {$low_y - 2 * $row_height}]]
set channel_high [place_fixed_cell $block sg13g2_buf_8 tx_clk_div_channel_high [expr {$x0 + [[$high_slices getMaster] getWidth]}] $high_y]
set corner [place_fixed_cell $block sg13g2_buf_16 tx_clk_div_corner [expr {$array_right + $gap + $step}] [expr {$array_bottom - 2 * $row_height}]]
drive $block $divided_root [list [$channel_low findITerm A] [$corner findITerm A]] tx_clk_div_trunk
drive $block $channel_low [list [$channel_high findITerm A]] tx_clk_div_channel

set middles {}
dict for {strip group} $divided_sinks {
  if {![llength $group]} { utl::error FLW 950 "no tx_clk_div sinks in the $strip strip" }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $group {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set middles $strip [list [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]]
}
set tap_places [dict create \
  north [list [lindex [dict get $middles north] 0] [expr {$array_top + 3 * $row_height}]] \
  east [list [expr {$array_right + $gap + $step}] [lindex [dict get $middles east] 1]] \
  south [list [lindex [dict get $middles south] 0] [expr {$array_bottom - 3 * $row_height}]]]
set divided_taps [dict create]
dict for {strip place} $tap_places {
  set tap [place_fixed_cell $block sg13g2_buf_16 tx_clk_div_tap_$strip {*}$place]
  dict set divided_taps $strip [$tap findITerm A]
  drive $block $tap [dict get $divided_sinks $strip] tx_clk_div_$strip
  puts "tx_clk_div_$strip: [llength [dict get $divided_sinks $strip]] sinks"
}
drive $block $channel_high [list [dict get $divided_taps north]] tx_clk_div_arm_north
drive $block $corner [list [dict get $divided_taps east] [dict get $divided_taps south]] tx_clk_div_arm_corner

# CORE RESET
# The synchronized reset reaches every core register, around the whole ring of strips, within
# one cycle. The placer's buffer tree for it wound around the array through the corner buffers
# (recovery -8.6 ns), so it is rebuilt here like the clock: the synchronizer and its scan bypass
# move to the column channel's south mouth, a root buffer there feeds a buffer for each strip,
# the north strip's through the pockets, and the slices' pins hang on the pockets. Repair then
# buffers each strip's net within its strip.
set reset_sinks {}
set reset_buffers {}
set nets [list $reset_root_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend reset_buffers $inst
      lappend nets [[$inst findITerm X] getNet]
    } else {
      lappend reset_sinks $iterm
    }
  }
}
foreach iterm $reset_sinks {
  $iterm disconnect
}
foreach inst $reset_buffers {
  set output [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} { odb::dbNet_destroy $output }
}

set reset_root [place_fixed_cell $block sg13g2_buf_16 core_reset_root $mouth_x [expr {$array_bottom - 2 * $row_height}]]
[$reset_root findITerm A] connect $reset_root_net
set reset_trunk [drive $block $reset_root {} core_reset_trunk]

set reset_groups [dict create west {} east {} south {} north {} slices_low {} slices_high {}]
foreach iterm $reset_sinks {
  set inst [$iterm getInst]
  if {$inst in [list [lindex $slices 0] [lindex $slices 3]]} {
    dict lappend reset_groups slices_low $iterm
    continue
  }
  if {$inst in [list [lindex $slices 1] [lindex $slices 2]]} {
    dict lappend reset_groups slices_high $iterm
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {$x < $array_left} {
    dict lappend reset_groups west $iterm
  } elseif {$x > $array_right} {
    dict lappend reset_groups east $iterm
  } elseif {$y < ($array_bottom + $array_top) / 2} {
    dict lappend reset_groups south $iterm
  } else {
    dict lappend reset_groups north $iterm
  }
}

set width_8 [[[ord::get_db] findMaster sg13g2_buf_8] getWidth]
set low_reset [place_fixed_cell $block sg13g2_buf_8 slice_reset_low $x0 [expr {$low_y + $row_height}]]
set low_repeater [place_fixed_cell $block sg13g2_buf_8 core_reset_repeater_low [expr {$x0 + $width_8}] [expr {$low_y + $row_height}]]
set high_reset [place_fixed_cell $block sg13g2_buf_8 slice_reset_high $x0 [expr {$high_y - $row_height}]]
set high_repeater [place_fixed_cell $block sg13g2_buf_8 core_reset_repeater_high [expr {$x0 + $width_8}] [expr {$high_y - $row_height}]]
set reset_taps [dict create \
  south [list [expr {$mouth_x + $step}] [expr {$array_bottom - 2 * $row_height}]] \
  west [list [expr {$array_left - $gap - $step}] [expr {$array_bottom - 2 * $row_height}]] \
  east [list [expr {$array_right + $gap}] [expr {$array_bottom - 2 * $row_height}]] \
  north [list [expr {($column_left + $column_right) / 2 + 2 * $step}] [expr {$array_top + 2 * $row_height}]]]
set trunk_loads [list [$low_reset findITerm A] [$low_repeater findITerm A]]
dict for {strip where} $reset_taps {
  set tap [place_fixed_cell $block sg13g2_buf_16 core_reset_tap_$strip {*}$where]
  drive $block $tap [dict get $reset_groups $strip] core_reset_$strip
  if {$strip eq "north"} {
    set north_tap $tap
  } else {
    lappend trunk_loads [$tap findITerm A]
  }
}
foreach iterm $trunk_loads {
  $iterm connect $reset_trunk
}
drive $block $low_repeater [list [$high_reset findITerm A] [$high_repeater findITerm A]] core_reset_channel
drive $block $high_repeater [list [$north_tap findITerm A]] core_reset_arm_north
drive $block $low_reset [dict get $reset_groups slices_low] slice_reset_low_out
drive $block $high_reset [dict get $reset_groups slices_high] slice_reset_high_out
puts "core reset: [llength $reset_buffers] buffers removed, [llength $reset_sinks] sinks on five taps"

# Two sg13g2_buf_8 fill a pocket row. The setup repair once sized core_reset_repeater_low up to
# sg13g2_buf_16, which overlapped slice 3 and stopped the legalizer (DPL-0033), so no repair
# may resize them.
foreach inst [list $low_reset $low_repeater $high_reset $high_repeater] {
  $inst setDoNotTouch 1
}

# LEGALIZATION
# The tree builder still puts some upper branch buffers over the slices. The legalizer after it
# first moves every such cell to the strip beside the array.
source [file join [file dirname [info script]] array_keepout.tcl]
rename ::detailed_placement ::detailed_placement_in_rows
proc ::detailed_placement {args} {
  keep_out_of_array
  ::detailed_placement_in_rows {*}$args
}

# The new buffers are legalized with the other cells after the tree is built.
global_connect

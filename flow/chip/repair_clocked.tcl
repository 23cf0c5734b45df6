# RECEIVE SPINES
# The tree builder's wire repair buffers the pad nets and spines too. Those buffers are taken out
# again. The pad net must then drive the spine buffer and the branch buffer, with any copies that
# the tree builder cloned from the latter, and the spine exactly the eight capture flops.
set block [ord::get_db_block]
foreach k {0 1 2 3} {
  set spine [[[$block findInst u_pad_rx_clk$k.u_cell] findITerm p2c] getNet]
  set found 1
  while {$found} {
    set found 0
    set nets [list $spine]
    while {!$found && [llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {[string match *rx_clk_branch [$inst getName]]} continue
        if {[string match *rx_clk_spine [$inst getName]]} continue
        if {$output ne "NULL"} {
          foreach load [$output getITerms] {
            if {[$load getInst] eq $inst} continue
            $load disconnect
            $load connect $net
          }
        }
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        set found 1
        break
      }
      if {!$found} {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$iterm isOutputSignal] || [string match *rx_clk_branch [$inst getName]]} continue
          if {[string match *rx_clk_spine [$inst getName]]} {
            lappend nets [[$inst findITerm X] getNet]
            continue
          }
          if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} { lappend nets $output }
          }
        }
      }
    }
  }
  foreach iterm [$spine getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal] || [string match *rx_clk_branch $name]} continue
    if {$name eq "u_link$k.rx_clk_spine"} continue
    utl::error FLW 932 "rx_clk$k pad net [$spine getName] drives $name"
  }
  set capture 0
  foreach iterm [[$block findNet u_link$k.rx_clk_capture] getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal]} continue
    if {[string match "u_link$k.u_capture.*" $name]} { incr capture; continue }
    utl::error FLW 933 "rx_clk$k spine drives $name"
  }
  if {$capture != 8} { utl::error FLW 933 "rx_clk$k spine drives $capture capture flops" }
}

# HOST CLOCK DIVIDER
# clock_tree.tcl moved the divider beside the core trunk's root, on the pad's own net.
set mux [$block findInst u_host.u_clock_mux.u_cell]
set net [[$mux findITerm A0] getNet]
set divider ""
while {$divider eq ""} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set divider [$iterm getInst] }
  }
  if {$divider ne "" && [string match sg13g2_buf* [[$divider getMaster] getName]]} {
    set net [[$divider findITerm A] getNet]
    set divider ""
  } elseif {$divider eq ""} {
    break
  }
}
if {$divider eq "" || ![[$divider getMaster] isSequential]} {
  utl::error FLW 934 "no divider register drives the host clock mux"
}
set core_root [[[$block findInst u_pad_core_clk.u_cell] findITerm p2c] getNet]
if {[[$divider findITerm CLK] getNet] ne $core_root} {
  utl::error FLW 936 "[$divider getName] is not clocked from [$core_root getName]"
}

# Clocked at the root, the divider also takes its reset from the trunk ahead of the strip taps.
# Hold repair delays the east tap's branch for the late-clocked host registers, and behind it the
# divider's recovery failed by 0.49 ns.
set reset_pin [$divider findITerm RESET_B]
$reset_pin disconnect
$reset_pin connect [$block findNet core_reset_trunk]

# The divider's output is the source of tx_clk_div, so no repair may delay it. Every load but the
# mux and the feedback inverter (the host's logic in the east strip and the next flop of the scan
# chain) leaves through a buffer of its own, which repair may buffer across the die and delay
# for hold.
set feedback ""
foreach iterm [[[$divider findITerm D] getNet] getITerms] {
  if {[$iterm isOutputSignal]} { set feedback [$iterm getInst] }
}
set divided [[$divider findITerm Q] getNet]
set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "u_host.divider_tap"]
set tap_net [odb::dbNet_create $block "u_host.divider_q"]
[$tap findITerm A] connect $divided
[$tap findITerm X] connect $tap_net
lassign [$divider getLocation] x y
$tap setLocation $x $y
$tap setPlacementStatus PLACED
set nets [list $divided]
set source_nets {}
set moved 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  lappend source_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $inst in [list $tap $mux $feedback]} continue
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm X] getNet]
    } else {
      $iterm disconnect
      $iterm connect $tap_net
      incr moved
    }
  }
}
foreach net $source_nets {
  set_dont_touch [get_nets [$net getName]]
}
puts "Divider output: $moved loads moved to [$tap_net getName], [llength $source_nets] source nets kept"

# TOP TREES
# The nets below the taps of the core_clk and tx_clk_div trunks that clock_tree.tcl built
proc tree_nets {block taps} {
  set nets {}
  foreach inst [$block getInsts] {
    foreach pattern $taps {
      if {[string match $pattern [$inst getName]]} { lappend nets [[$inst findITerm X] getNet] }
    }
  }
  for {set k 0} {$k < [llength $nets]} {incr k} {
    foreach iterm [[lindex $nets $k] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend nets $output }
    }
  }
  return $nets
}

# SNAPSHOT BUFFER CLOCKS
# Each snapshot buffer's clock pin, held back from the tree builder, joins the nearest register
# leaf of core_clk with a free load, so that it is clocked with the registers around it.
set leaves {}
foreach net [tree_nets $block core_clk_tap_*] {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$registers && [llength [$net getITerms]] <= 8} { lappend leaves [list $net $driver] }
}
set hung 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "trk_slice"} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] ne "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf $leaves {
      lassign $leaf net driver
      if {[llength [$net getITerms]] > 8} continue
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    if {$best eq ""} { utl::error FLW 951 "no register leaf for [$inst getName]" }
    $iterm connect [lindex $best 1]
    incr hung
    puts [format "%s on %s, %.0f um from its driver" [$inst getName] [[lindex $best 1] getName] [ord::dbu_to_microns [lindex $best 0]]]
  }
}
if {$hung != 4} { utl::error FLW 952 "$hung snapshot buffer clock pins hung on the register leaves" }

# A clock leaf buffer of its own for a group of registers
proc clock_buffer {block master name net x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

# LONG CLOCK LEAVES
# The tree builder gave tx_clk_div's 184 sinks no sink clustering, and the branch buffers that it
# put over the slice array were moved to the nearest strip, so that some nets hang six registers
# on 1.1 to 1.5 mm of wire (up to 0.33 ns of clock pin slew at typical, against 0.15). On every
# clock net driven by a buffer, registers are grouped by place, at most eight within 60 um, and a
# group more than 150 um from the driver gets a buffer of its own at its centre. The receive
# spines and the slices' pins are left as they are. Below the top's taps the group buffer takes
# the place of the leaf's driver, on the net ahead of it, where that net has a free load. Hung on
# the leaf, the groups came up to 0.35 ns after the rest of their strip.
set group_span [ord::microns_to_dbu 60]
set group_reach [ord::microns_to_dbu 150]
set top_nets [tree_nets $block {core_clk_tap_* tx_clk_div_tap_*}]
set leaf_index 0
set leaf_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match *rx_clk_capture [$net getName]]} continue
  set driver ""
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $group_reach} { lappend far [list $x $y $iterm] }
  }
  if {![llength $far]} continue
  incr leaf_nets
  set far [lsort -real -index 0 [lsort -real -index 1 $far]]
  while {[llength $far]} {
    lassign [lindex $far 0] seed_x seed_y
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry x y
      if {[llength $group] < 8 && abs($x - $seed_x) + abs($y - $seed_y) <= $group_span} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
      set sum_x [expr {$sum_x + [lindex $entry 0]}]
      set sum_y [expr {$sum_y + [lindex $entry 1]}]
    }
    set source $net
    if {$net in $top_nets} {
      set ahead [[[$driver getInst] findITerm A] getNet]
      if {[llength [$ahead getITerms]] <= 8} { set source $ahead }
    }
    while {[$block findInst clock_leaf_$leaf_index] ne "NULL"} { incr leaf_index }
    set leaf [clock_buffer $block sg13g2_buf_8 clock_leaf_$leaf_index $source \
      [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    foreach entry $group {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $leaf
    }
    incr leaf_index
  }
}
puts "Long clock leaves: $leaf_nets nets, $leaf_index group buffers"

# REBUFFER CHAINS
# Setup repair at placement strung chains of small buffers on some side paths, which now lie on
# critical paths themselves. They are removed before the repair on the tree.
set chains [lmap inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  $inst getName
}]
if {[llength $chains]} {
  estimate_parasitics -placement
  remove_buffers {*}$chains
}
puts "Removed [llength $chains] rebuffer cells"

# PORT BUDGETS ON THE TREE
set ::clock_tree_built 1
source $::env(CHIP_SDC)

# With both corners loaded, tx_clk_div takes the slow corner's latency up to its divider at the
# fast corner too. Hold repair then delayed the synchronized reset into the host registers by
# 2.5 ns at slow, and sign-off, one corner at a time, read recovery -0.235 ns there while hold
# was met by 0.31 ns at fast. Hold from core_clk into tx_clk_div is therefore left to the routed
# database's repair, which loads one corner a session. This holds in the flow only, and stays in
# the SDC that the flow writes from here on: sign-off and the views read the project's SDC.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk_div]

# tx_clk, generated on its output pad from core_clk, mixes the corners the other way. With both
# loaded the transmit lanes read setup -1.2 to -1.8 ns, which the repairs chased with buffers,
# while one corner a session reads them met by more than 3 ns. The flow's repairs leave the lanes
# alone. Their hold is repaired at the fast corner alone (hold_fast.tcl and the routed repair's
# second session), and sign-off times both.
set_false_path -to [get_ports {tx_data[*]}]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# CLOCK BALANCE
# The strips' trees end at different depths, and the divided clock's taps, with fewer registers,
# end earlier. The middle of a tap's registers is taken halfway between the 5th and the 95th
# percentile of their arrivals at the slow corner. Every tap whose middle lies more than 30 ps
# ahead of the latest tap's gets delay cells ahead of it, one at a time, until it is within 30 ps.
# Each is the largest that the remaining gap takes: a delay gate of about 0.6 or 0.25 ns at slow,
# else a buffer of about 0.1 ns. The delay gates scale from slow to fast about as the tree does.
# A slice counts too, with its own insertion (CHIP_SLICE_INSERTION) on top of its pin's arrival,
# but is never delayed: its clock buffers stand in the channels, where a delay buffer would be
# legalized out of reach.
proc pin_arrival {iterm} {
  set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { utl::error FLW 953 "no timing pin $name" }
  return [get_property $pin arrival_max_rise]
}
proc tap_middle {block tap} {
  set arrivals {}
  set lag [expr {[string match tx_clk_div_tap_* [$tap getName]] ? $::divider_lag : 0.0}]
  foreach net [tree_nets $block [list [$tap getName]]] {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} {
        lappend arrivals [expr {[pin_arrival $iterm] + $lag}]
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  return [expr {([lindex $arrivals [expr {$count / 20}]] + [lindex $arrivals [expr {$count - 1 - $count / 20}]]) / 2.0}]
}
proc delay_ahead {block inst index deficit} {
  if {$deficit > 0.45} {
    set master sg13g2_dlygate4sd3_1
  } elseif {$deficit > 0.2} {
    set master sg13g2_dlygate4sd1_1
  } else {
    set master sg13g2_buf_2
  }
  set input [$inst findITerm A]
  lassign [$input getAvgXY] found x y
  set delayed [clock_buffer $block $master clock_delay_$index [$input getNet] $x $y]
  $input disconnect
  $input connect $delayed
}

# With both corners loaded, the divided clock's latency mixes them (its registers read 0.7 ns late
# at slow), so its taps are judged through the mux's core_clk input, with the select held, plus
# the divider's lag at the mux: the arrival at its output less the clock's at the other input.
set mux_select [get_pins u_host.u_clock_mux.u_cell/S]
set_case_analysis 1 $mux_select
set ::divider_lag [expr {[get_property [get_pins u_host.u_clock_mux.u_cell/A0] arrival_max_rise] \
  - [get_property [get_pins u_host.u_clock_mux.u_cell/A1] arrival_max_rise]}]
puts [format "Divider lag at the clock mux: %.3f ns" $::divider_lag]

set slice_insertion $::env(CHIP_SLICE_INSERTION)
set taps [lmap inst [$block getInsts] {
  if {![string match core_clk_tap_* [$inst getName]] && ![string match tx_clk_div_tap_* [$inst getName]]} continue
  set inst
}]
set slice_pins [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "trk_slice"} continue
  $inst findITerm core_clk
}]
set middles [dict create]
foreach tap $taps {
  dict set middles [$tap getName] [tap_middle $block $tap]
}
set target [tcl::mathfunc::max {*}[dict values $middles] \
  {*}[lmap iterm $slice_pins {expr {[pin_arrival $iterm] + $slice_insertion}}]]
set delay_index 0
foreach tap $taps {
  set middle [dict get $middles [$tap getName]]
  while {$middle < $target - 0.03} {
    delay_ahead $block $tap $delay_index [expr {$target - $middle}]
    incr delay_index
    estimate_parasitics -placement
    set middle [tap_middle $block $tap]
  }
  puts [format "%s: middle %.3f ns, target %.3f ns" [$tap getName] $middle $target]
}
foreach iterm $slice_pins {
  puts [format "%s: %.3f ns with its own insertion, target %.3f ns" [[$iterm getInst] getName] \
    [expr {[pin_arrival $iterm] + $slice_insertion}] $target]
}
unset_case_analysis $mux_select

# A register on the falling edge of core_clk sees the fall through the whole tree and took it 0.4 to
# 0.5 ns after the rise at its neighbours. Its clock inverter moves up its branch, one buffer at a
# time, until the fall arrives within 50 ps of the target.
set half_period [expr {[get_property [get_clocks core_clk] period] / 2.0}]
foreach net [tree_nets $block core_clk_tap_*] {
  foreach iterm [$net getITerms] {
    set inverter [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match sg13g2_inv* [[$inverter getMaster] getName]]} continue
    set output [[$inverter findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set clock_pins [lmap load [$output getITerms] {
      if {[$load isOutputSignal] || ![[[$load getInst] getMaster] isSequential]} continue
      set load
    }]
    if {![llength $clock_pins]} continue
    set input [$inverter findITerm A]
    set latest [tcl::mathfunc::max {*}[lmap pin $clock_pins {expr {[pin_arrival $pin] - $half_period}}]]
    while {$latest > $target + 0.05} {
      set branch [$input getNet]
      set driver [lindex [lmap other [$branch getITerms] {if {![$other isOutputSignal]} continue; $other getInst}] 0]
      if {![string match sg13g2_buf* [[$driver getMaster] getName]] || [string match core_clk_tap_* [$driver getName]]} break
      set ahead [[$driver findITerm A] getNet]
      $input disconnect
      $input connect $ahead
      estimate_parasitics -placement
      set latest [tcl::mathfunc::max {*}[lmap pin $clock_pins {expr {[pin_arrival $pin] - $half_period}}]]
    }
    puts [format "%s on %s: fall at %.3f ns" [$inverter getName] [[$input getNet] getName] $latest]
  }
}
puts "Clock balance: $delay_index delay cells"

# TIMING REPAIR
# The reset tree was rebuilt with the clock trunk, one unbuffered net for each strip, which
# repair_design buffers within its strip. Setup is repaired afterwards in a session with the slow
# corner alone (setup_slow.tcl), since with both corners loaded the repair put 23 buffers in a row
# on one path.
repair_design
repair_timing_helper -hold
source [file join [file dirname [info script]] array_keepout.tcl]
detailed_placement
check_placement -verbose

# SUPPLIES OF NEW CELLS
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max

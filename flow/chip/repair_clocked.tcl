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
# tx_clk_div leaves the divider register, passes the clock mux and a tree of its own, so a divider
# on a leaf of the core tree clocked the host registers about 2 ns after the core registers that
# feed them. The divider is moved to the root of the core tree, the pad's own output, which
# brings the divided clock's insertion close to the core registers'.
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
set clock_pin [$divider findITerm CLK]

# The pad's output is weak, and on the pad's net, at the end of 2.1 mm of wire, the divider's
# clock pin saw 556 ps of slew at typical against 150. A buffer beside the divider now drives the
# pin. A buffer beside the pad instead, driving the wire, delayed tx_clk_div by 0.9 ns more, and a
# divider moved beside the pad drove its loads in the host over the same distance.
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
$clock_pin disconnect
lassign [$divider getLocation] divider_x divider_y
$clock_pin connect [clock_buffer $block sg13g2_buf_8 u_host.divider_clock $core_root $divider_x $divider_y]
puts "Moved [$divider getName] onto [$core_root getName] through u_host.divider_clock"

# Clocked at the root, the divider also takes its reset from the trunk ahead of the strip taps.
# Hold repair delays the east tap's branch for the late-clocked host registers, and behind it the
# divider's recovery failed by 0.49 ns.
set reset_pin [$divider findITerm RESET_B]
$reset_pin disconnect
$reset_pin connect [$block findNet core_reset_trunk]

# The divider's output is the source of tx_clk_div, so no repair may delay it. Its scan path to
# the next flop of the chain, which hold repair must delay by about 2 ns now that the divider is
# clocked at the root, leaves through a buffer of its own.
set divided [[$divider findITerm Q] getNet]
set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "u_host.divider_scan_tap"]
set tap_net [odb::dbNet_create $block "u_host.divider_scan_q"]
[$tap findITerm A] connect $divided
[$tap findITerm X] connect $tap_net
lassign [$divider getLocation] x y
$tap setLocation $x $y
$tap setPlacementStatus PLACED
set nets [list $divided]
set source_nets {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  lappend source_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      $iterm disconnect
      $iterm connect $tap_net
    } elseif {$inst ne $tap && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}
foreach net $source_nets {
  set_dont_touch [get_nets [$net getName]]
}
puts "Divider scan output moved to [$tap_net getName], [llength $source_nets] source nets kept"

# LONG CLOCK LEAVES
# The tree builder gave tx_clk_div's 184 sinks no sink clustering, and the branch buffers that it
# put over the slice array were moved to the nearest strip, so that some nets hang six registers
# on 1.1 to 1.5 mm of wire (up to 0.33 ns of clock pin slew at typical, against 0.15). On every
# clock net driven by a buffer, registers are grouped by place, at most eight within 60 um, and a
# group more than 150 um from the driver gets a buffer of its own at its centre. The receive
# spines and the slices' pins are left as they are.
set group_span [ord::microns_to_dbu 60]
set group_reach [ord::microns_to_dbu 150]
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
    while {[$block findInst clock_leaf_$leaf_index] ne "NULL"} { incr leaf_index }
    set leaf [clock_buffer $block sg13g2_buf_8 clock_leaf_$leaf_index $net \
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

# TIMING REPAIR
# The reset tree was rebuilt with the clock trunk, one unbuffered net for each strip, which
# repair_design buffers within its strip.
repair_design
repair_timing_helper
source [file join [file dirname [info script]] array_keepout.tcl]
detailed_placement
check_placement -verbose

# SUPPLIES OF NEW CELLS
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max

# SCAN CHAINS
# Chain k: scan_in[k], receiver k's rx_clk flops, a lockup latch, a share of the top's core_clk
# flops, slice k's own chain, then the scan_out register in front of the pad. Chain 3 starts with
# the falling-edge flop that drives tx_clk. Flops are ordered in a serpentine over bands of the
# global placement.
source [file join [file dirname [info script]] array_keepout.tcl]
source [file join [file dirname [info script]] ring_buffers.tcl]
# Counters split across the array by the global placer are joined before the chains follow the
# flops' places.
source [file join [file dirname [info script]] split_words.tcl]
join_split_words

set block [ord::get_db_block]
set ::band_height [ord::microns_to_dbu 40.0]

proc pad_core_net {block pad pin} {
  set inst [$block findInst $pad]
  if {$inst eq "NULL"} { utl::error FLW 920 "scan pad $pad is missing" }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { utl::error FLW 921 "scan pad $pad has no $pin net" }
  return $net
}

proc q_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $::band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# The tx_clk flop's output is the forwarded clock, so the chain takes it through a buffer beside
# the flop, which adds one small load to the clock's path.
proc scan_tap {block inst net} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "[$inst getName]_scan_tap"]
  set tap [odb::dbNet_create $block "[$inst getName]_scan_q"]
  connect_pin $buffer A $net
  [$buffer findITerm X] connect $tap
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $tap
}

# The tx_clk flop's output net is kept from repair, so it is opened for the one scan connection.
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

# Buffers that only fed a moved pin are removed, back to the first driver with another load.
proc sweep_buffers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} { return }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# The net behind any buffers that placement put in front of a pin.
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# FLOPS BY CLOCK
# The clock of each scan flop is named by its clock net: the receivers' rx_clk nets, the
# inverted core clock of the tx_clk flop, and core_clk with tx_clk_div for the rest.
set scan_enable [pad_core_net $block u_pad_scan_en.u_cell p2c]
set rx_flops [dict create 0 {} 1 {} 2 {} 3 {}]
set core_flops {}
set falling {}
set out_registers {}
set slice_out_nets {}
foreach k {0 1 2 3} {
  dict set slice_out_nets [[[$block findInst u_slice$k] findITerm scan_out] getNet] $k
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set clock [[$inst findITerm CLK] getNet]
  set data [source_net [[$inst findITerm D] getNet]]
  if {[dict exists $slice_out_nets $data]} {
    dict set out_registers [dict get $slice_out_nets $data] $inst
  } elseif {[regexp {^u_link([0-3])\.rx_clk$} [$clock getName] -> k]} {
    dict lappend rx_flops $k $inst
  } elseif {[$clock getName] in {clk u_host.tx_clk_div}} {
    lappend core_flops $inst
  } elseif {$falling eq "" && [string match {u_host.tx_clk*_DFF_N_*} [$inst getName]]} {
    set falling $inst
  } else {
    utl::error FLW 922 "scan flop [$inst getName] has an unknown clock net [$clock getName]"
  }
}
if {$falling eq ""} { utl::error FLW 923 "the falling-edge tx_clk flop is missing" }
if {[dict size $out_registers] != 4} { utl::error FLW 924 "expected 4 scan_out registers" }

# CORE SHARES
# Each core flop joins the chain of its nearest slice, while that chain has room. Flops with the
# strongest preference are placed first.
set slice_centers {}
foreach k {0 1 2 3} {
  set box [[$block findInst u_slice$k] getBBox]
  lappend slice_centers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set ranked {}
foreach inst $core_flops {
  lassign [$inst getLocation] x y
  set distances {}
  foreach center $slice_centers k {0 1 2 3} {
    lassign $center cx cy
    lappend distances [list [expr {abs($x - $cx) + abs($y - $cy)}] $k]
  }
  set distances [lsort -integer -index 0 $distances]
  set preference [expr {[lindex $distances 1 0] - [lindex $distances 0 0]}]
  lappend ranked [list $preference [lmap entry $distances {lindex $entry 1}] $inst]
}
set room [expr {([llength $core_flops] + 3) / 4}]
set shares [dict create 0 {} 1 {} 2 {} 3 {}]
foreach entry [lsort -integer -decreasing -index 0 $ranked] {
  foreach k [lindex $entry 1] {
    if {[llength [dict get $shares $k]] < $room} {
      dict lappend shares $k [lindex $entry 2]
      break
    }
  }
}

# LOCKUP LATCHES
# The latch is open while rx_clk is low, so it holds the receiver's last bit over the rising edge
# at which the first core_clk flop samples it. Its reset is tied inactive.
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]

# STITCHING
set totals {}
foreach k {0 1 2 3} {
  set previous [pad_core_net $block u_pad_scan_in_$k.u_cell p2c]
  set chain {}
  if {$k == 3} { lappend chain $falling }
  lappend chain {*}[serpentine [dict get $rx_flops $k]]
  foreach inst $chain {
    connect_pin $inst SCD $previous
    connect_pin $inst SCE $scan_enable
    set previous [q_net $block $inst]
    if {$inst eq $falling} {
      set previous [scan_tap $block $inst $previous]
    }
  }

  set last_rx [lindex $chain end]
  set latch [odb::dbInst_create $block $latch_master "u_link$k.scan_lockup"]
  set tie [odb::dbInst_create $block $tie_master "u_link$k.scan_lockup_tie"]
  set tie_net [odb::dbNet_create $block "u_link$k.scan_lockup_reset_n"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm GATE_N] connect [[$last_rx findITerm CLK] getNet]
  [$latch findITerm D] connect $previous
  set previous [odb::dbNet_create $block "u_link$k.scan_lockup_q"]
  [$latch findITerm Q] connect $previous
  lassign [$last_rx getLocation] x y
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }

  # The chain's last core flop feeds the slice's scan input, so it must not be the first stage of
  # a synchronizer, whose metastable output would reach the slice in capture.
  set core_chain [serpentine [dict get $shares $k]]
  set last [llength $core_chain]
  while {$last > 0 && [string match *.meta* [[lindex $core_chain [expr {$last - 1}]] getName]]} {
    incr last -1
  }
  if {$last == 0} { utl::error FLW 925 "chain $k has no core flop that may end it" }
  set ending [lindex $core_chain [expr {$last - 1}]]
  set core_chain [concat [lreplace $core_chain [expr {$last - 1}] [expr {$last - 1}]] [list $ending]]
  foreach inst $core_chain {
    connect_pin $inst SCD $previous
    connect_pin $inst SCE $scan_enable
    set previous [q_net $block $inst]
  }

  set slice_in [[$block findInst u_slice$k] findITerm scan_in]
  set old_net [$slice_in getNet]
  $slice_in disconnect
  sweep_buffers $old_net
  $slice_in connect $previous

  # The scan_out register already takes the slice's scan_out on D. Its scan input takes the same
  # net, so it shifts in either state of scan_en.
  set register [dict get $out_registers $k]
  connect_pin $register SCD [[$register findITerm D] getNet]
  connect_pin $register SCE $scan_enable

  lappend totals "chain $k: [llength $chain] rx flops, [llength $core_chain] core flops, slice $k, scan_out register"
}
foreach line $totals { puts $line }

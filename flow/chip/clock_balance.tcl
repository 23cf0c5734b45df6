# CLOCK BALANCE ON THE ROUTE
# Sourced by the routed repair (eco.tcl) with the extraction read.
#
# The tree's balance (repair_clocked.tcl) put delay cells ahead of the top's taps on placement
# estimates. On the first routed layout of those trees the core taps' registers came about 0.4 ns
# earlier than estimated while the divided clock's kept their time, behind delay cells of 0.34 to
# 0.75 ns, so the registers of the top spread over 0.707 ns at slow (limit 0.6): the transmit
# registers at 3.462 ns, the earliest core register at 2.756 ns.
#
# Here every register and memory clock pin below each tap is timed on the extraction at slow.
# The divided clock's taps are timed through the mux's core_clk input, with the select held, plus
# the divider's lag at the mux, as in the tree's balance, since with several corners loaded the
# divided clock's latency mixes them. A buffer of the tree shifts every pin below it, so one edit
# at a time is chosen on the predicted spread of the top's pins: a buffer or a delay cell ahead of
# one of the earliest pin's buffers, from its leaf up to its tap, or, ahead of the latest pin's tap,
# a delay cell taken out or made smaller. The delay of a cell in place is read from the
# extraction. Edits go on while the spread falls by at least 20 ps and stays over the target. A
# slice is never shifted: its pins keep their own balance.

set ::clock_balance_target 0.45
# Delay of a cell inserted ahead of a tap's input at slow, read on the first routed layout of the
# trees (sg13g2_buf_2 0.109 to 0.169 ns, sg13g2_dlygate4sd1_1 0.242 to 0.348 ns,
# sg13g2_dlygate4sd3_1 0.745 ns, each driving a tap or the next cell).
set ::clock_balance_cells {sg13g2_buf_2 0.12 sg13g2_dlygate4sd1_1 0.30 sg13g2_dlygate4sd3_1 0.70}

proc balance_pin_arrival {iterm} {
  set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { utl::error FLW 957 "no timing pin $name" }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} { utl::error FLW 958 "no arrival at $name" }
  return $arrival
}

# The tree below a tap: every buffer in it with its parent, and every register and memory clock
# pin with the buffer that drives it. Entries go into the arrays named by the caller.
proc balance_tree {tap parent_var sinks_var} {
  upvar $parent_var parent $sinks_var sinks
  set parent([$tap getName]) ""
  set nodes [list $tap]
  for {set k 0} {$k < [llength $nodes]} {incr k} {
    set node [lindex $nodes $k]
    set net [[$node findITerm X] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        set parent([$inst getName]) [$node getName]
        lappend nodes $inst
      } elseif {[$master isSequential] || [$master isBlock]} {
        lappend sinks [list $iterm [$node getName]]
      }
    }
  }
}

# The delay cells ahead of a tap, nearest first, each with its delay at slow.
proc balance_delay_chain {block tap} {
  set chain {}
  set input [$tap findITerm A]
  while 1 {
    set net [$input getNet]
    if {$net eq "NULL"} break
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$driver eq "" || $loads != 1 || ![string match *clock_delay_* [$driver getName]]} break
    set delay [expr {[balance_pin_arrival [$driver findITerm X]] - [balance_pin_arrival [$driver findITerm A]]}]
    lappend chain [list $driver $delay]
    set input [$driver findITerm A]
  }
  return $chain
}

# Spread of the sinks' arrivals with the shifts of their buffers applied: {spread low high}.
# Each sink is {arrival ancestors}.
proc balance_spread {sinks shifts {node ""} {extra 0.0}} {
  set low 1e9
  set high -1e9
  foreach sink $sinks {
    lassign $sink arrival ancestors
    foreach name $ancestors {
      if {[dict exists $shifts $name]} { set arrival [expr {$arrival + [dict get $shifts $name]}] }
      if {$name eq $node} { set arrival [expr {$arrival + $extra}] }
    }
    if {$arrival < $low} { set low $arrival; set early $ancestors }
    if {$arrival > $high} { set high $arrival; set late $ancestors }
  }
  return [list [expr {$high - $low}] $early $late]
}

# The plan: a list of edits {remove inst delay}, {swap inst master change} or
# {insert node master delay}, and the spreads before and after, predicted.
proc balance_plan {block} {
  set taps [lmap inst [$block getInsts] {
    if {![string match core_clk_tap_* [$inst getName]] && ![string match tx_clk_div_tap_* [$inst getName]]} continue
    set inst
  }]
  if {[llength $taps] != 7} { utl::error FLW 960 "[llength $taps] clock taps found, 7 expected" }

  set mux_select [get_pins u_host.u_clock_mux.u_cell/S]
  set_case_analysis 1 $mux_select
  set lag [expr {[get_property [get_pins u_host.u_clock_mux.u_cell/A0] arrival_max_rise] \
    - [get_property [get_pins u_host.u_clock_mux.u_cell/A1] arrival_max_rise]}]
  puts [format "Clock balance: divider lag at the clock mux %.3f ns" $lag]
  set sinks {}
  set chains [dict create]
  foreach tap $taps {
    array unset parent
    set found {}
    balance_tree $tap parent found
    if {![llength $found]} { utl::error FLW 959 "no registers below [$tap getName]" }
    set shift [expr {[string match tx_clk_div_tap_* [$tap getName]] ? $lag : 0.0}]
    set arrivals {}
    foreach entry $found {
      lassign $entry iterm node
      set ancestors {}
      while {$node ne ""} {
        lappend ancestors $node
        set node $parent($node)
      }
      set arrival [expr {[balance_pin_arrival $iterm] + $shift}]
      lappend arrivals $arrival
      lappend sinks [list $arrival $ancestors]
    }
    dict set chains [$tap getName] [balance_delay_chain $block $tap]
    puts [format "Clock balance: %s %d pins %.3f to %.3f ns, %d delay cells ahead" [$tap getName] \
      [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [llength [dict get $chains [$tap getName]]]]
  }
  unset_case_analysis $mux_select

  set delays [dict create {*}$::clock_balance_cells]
  set shifts [dict create]
  set edits {}
  lassign [balance_spread $sinks $shifts] spread early late
  set first $spread
  while {$spread > $::clock_balance_target && [llength $edits] < 12} {
    set best ""
    # The earliest pin's buffers, from its leaf up to its tap, can take a cell ahead of them.
    foreach node $early {
      dict for {master delay} $delays {
        set value [lindex [balance_spread $sinks $shifts $node $delay] 0]
        if {$best eq "" || $value < [lindex $best 0]} {
          set best [list $value $node $delay [list insert $node $master $delay]]
        }
      }
    }
    # The latest pin's tap can lose a delay cell ahead of it, or have one made smaller.
    set tap [lindex $late end]
    set chain [dict get $chains $tap]
    foreach link $chain {
      lassign $link inst delay
      set value [lindex [balance_spread $sinks $shifts $tap [expr {-$delay}]] 0]
      if {$value < [lindex $best 0]} {
        set best [list $value $tap [expr {-$delay}] [list remove $inst $delay]]
      }
      set current [[$inst getMaster] getName]
      if {![dict exists $delays $current]} continue
      dict for {master smaller} $delays {
        if {$smaller >= [dict get $delays $current]} continue
        set change [expr {($smaller - [dict get $delays $current]) * $delay / [dict get $delays $current]}]
        set value [lindex [balance_spread $sinks $shifts $tap $change] 0]
        if {$value < [lindex $best 0]} {
          set best [list $value $tap $change [list swap $inst $master $change]]
        }
      }
    }
    if {[lindex $best 0] > $spread - 0.02} break
    lassign $best value node change edit
    lappend edits $edit
    dict set shifts $node [expr {([dict exists $shifts $node] ? [dict get $shifts $node] : 0.0) + $change}]
    if {[lindex $edit 0] ne "insert"} {
      set index [lsearch -exact -index 0 $chain [lindex $edit 1]]
      dict set chains $tap [lreplace $chain $index $index]
    }
    lassign [balance_spread $sinks $shifts] spread early late
  }
  puts [format "Clock balance: spread of the top's registers %.3f ns, %.3f ns predicted after %d edits" \
    $first $spread [llength $edits]]
  return [list $edits $first $spread]
}

# Applies the plan to the database. A removed cell's loads go back to its input net; an inserted
# cell stands at the tap's input and is legalized with the other new cells.
proc balance_apply {block edits} {
  set index 0
  foreach edit $edits {
    if {[lindex $edit 0] eq "remove"} {
      set inst [lindex $edit 1]
      set source [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      set loads [lmap iterm [$output getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]
      puts [format "Clock balance: %s (%s, %.3f ns) taken out" [$inst getName] [[$inst getMaster] getName] [lindex $edit 2]]
      odb::dbInst_destroy $inst
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $source
      }
      odb::dbNet_destroy $output
    } elseif {[lindex $edit 0] eq "swap"} {
      lassign $edit - inst master change
      puts [format "Clock balance: %s from %s to %s (%.3f ns)" [$inst getName] [[$inst getMaster] getName] \
        $master $change]
      $inst swapMaster [[ord::get_db] findMaster $master]
    } else {
      lassign $edit - name master delay
      set tap [$block findInst $name]
      while {[$block findInst eco_clock_delay_$index] ne "NULL" || [$block findNet eco_clock_delay_${index}_out] ne "NULL"} {
        incr index
      }
      set input [$tap findITerm A]
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_clock_delay_$index]
      set output [odb::dbNet_create $block eco_clock_delay_${index}_out]
      $output setSigType CLOCK
      [$cell findITerm A] connect [$input getNet]
      [$cell findITerm X] connect $output
      $input disconnect
      $input connect $output
      lassign [$input getAvgXY] found x y
      $cell setLocation [expr {int($x)}] [expr {int($y)}]
      $cell setPlacementStatus PLACED
      puts [format "Clock balance: %s (%s, about %.2f ns) ahead of %s" [$cell getName] $master $delay $name]
      incr index
    }
  }
}

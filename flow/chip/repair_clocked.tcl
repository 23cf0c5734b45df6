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
$clock_pin disconnect
$clock_pin connect $core_root
puts "Moved [$divider getName] to [$core_root getName]"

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

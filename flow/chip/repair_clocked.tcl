# RECEIVE SPINES
# The tree builder's wire repair buffers the long spines too. Those buffers are taken out again,
# so that the pad drives its capture flops as placed. The spine must then hold the eight capture
# flops and the branch buffer, with any copies that the tree builder cloned from it.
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
          if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} { lappend nets $output }
          }
        }
      }
    }
  }
  set capture 0
  foreach iterm [$spine getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal] || [string match *rx_clk_branch $name]} continue
    if {[string match "u_link$k.u_capture.*" $name]} { incr capture; continue }
    utl::error FLW 932 "rx_clk$k spine [$spine getName] drives $name"
  }
  if {$capture != 8} { utl::error FLW 933 "rx_clk$k spine [$spine getName] drives $capture capture flops" }
}

# REBUFFER CHAINS
# Setup repair at placement strung chains of small buffers on some side paths, which now lie on
# critical paths themselves. They are removed before the repair on the tree.
set chains [lmap inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  $inst getName
}]
if {[llength $chains]} {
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
repair_timing_helper
detailed_placement
check_placement -verbose

# SUPPLIES OF NEW CELLS
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max

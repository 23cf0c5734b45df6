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
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED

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
  puts "link $k: 8 capture flops on [$capture_net getName], $moved pins on [$tree getName]"
}

# The new buffers are legalized with the other cells after the tree is built.
global_connect

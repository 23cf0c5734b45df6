# RESET SYNCHRONIZER FEED
# rst_n reaches the core's reset synchronizer within a 7 ns bound (set_max_delay in the SDC). The
# repairs build one buffer tree for all of rst_n's loads, and on the first database with the new
# clock trees the synchronizer's pins hung at the end of a branch that ran from the south strip to
# the array's north-west corner and back: 0.3 mm from the pad's first buffer, they were 4.5 mm of
# wire from it, and the path missed its bound by 0.120 ns at global route. The synchronizer's
# reset pins therefore move to a buffer of their own on the pad's net, placed beside them, and
# buffers left without loads by the move are taken out.
set block [ord::get_db_block]
set pad_iterm [$block findITerm u_pad_rst_n.u_cell/p2c]
if {$pad_iterm eq "NULL" || [$pad_iterm getNet] eq "NULL"} {
  utl::error FLW 955 "reset feed: no net on the rst_n pad's core pin"
}
set pad_net [$pad_iterm getNet]
set sync_iterms {}
foreach inst [$block getInsts] {
  if {![string match u_reset_sync.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 955 "reset feed: [$inst getName] has no reset pin on a net"
  }
  lappend sync_iterms $iterm
}
if {[llength $sync_iterms] != 2} {
  utl::error FLW 955 "reset feed: [llength $sync_iterms] synchronizer reset pins, 2 expected"
}

set x 0
set y 0
set old_nets {}
foreach iterm $sync_iterms {
  set location [[$iterm getInst] getLocation]
  set x [expr {$x + [lindex $location 0]}]
  set y [expr {$y + [lindex $location 1]}]
  if {[$iterm getNet] ne $pad_net} {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $pad_net
  }
}
set location [list [ord::dbu_to_microns [expr {$x / 2}]] [ord::dbu_to_microns [expr {$y / 2}]]]
insert_buffer -buffer_cell sg13g2_buf_4 -net [$pad_net getName] \
  -load_pins [get_pins {u_reset_sync.*/RESET_B}] -location $location \
  -buffer_name reset_sync_feed -net_name reset_sync_feed_net

# Buffers whose every load moved are taken out, up the branch.
set removed 0
set pending [lsort -unique $old_nets]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads || [llength [$net getBTerms]] || $driver eq ""} continue
  set inst [$driver getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} { lappend pending $input }
}
puts "Reset feed: [llength $sync_iterms] synchronizer pins on reset_sync_feed at $location,\
  $removed buffers without loads taken out"

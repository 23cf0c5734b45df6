# SUPPLY PINS OF DONT-TOUCH CELLS
# Sourced before the final report (PRE_FINAL_REPORT_TCL), whose global_connect ties every cell's
# supply pins to the grid but skips dont-touch cells. The tree stage makes the four reset buffers
# in the column channel's pockets dont-touch (clock_tree.tcl), so their supply pins were on no net
# and sign-off's grid check failed on them. Each supply pin of a dont-touch cell that is on no
# net is connected here to the net of its kind. The cells sit on the rows' rails, so the layout
# does not change.
set block [ord::get_db_block]
set supply_nets [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
dict for {kind net} $supply_nets {
  if {$net eq "NULL"} {
    utl::error FLW 963 "supply pins: no [expr {$kind eq "POWER" ? "VDD" : "VSS"}] net"
  }
}
set connected {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} continue
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {![dict exists $supply_nets $kind] || [$iterm getNet] ne "NULL"} continue
    # The database refuses a connection to a dont-touch cell (ODB-0369), so the mark is lifted
    # for the connection and set again.
    $inst setDoNotTouch 0
    $iterm connect [dict get $supply_nets $kind]
    $inst setDoNotTouch 1
    lappend connected "[$inst getName]/[[$iterm getMTerm] getName]"
  }
}
puts "Supply pins of dont-touch cells connected: [llength $connected] ([join $connected {, }])"

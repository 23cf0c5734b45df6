# SETUP REPAIR
# The flow loads the slow and the fast corner, so repair sees both. Hold waits for the clock tree.
# The resize stage drops SETUP_SLACK_MARGIN, so the margin comes under a name of its own.
repair_timing -setup -setup_margin $::env(CHIP_SETUP_MARGIN) -skip_last_gasp

# TIE CELLS
# A tie cell can end up far from its one sink, a long net for nothing. Every placed tie cell with
# one sink is moved onto that sink, and detailed placement puts it beside.
set tie_moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set sinks [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    if {[llength $sinks] != 1} continue
    set sink [[lindex $sinks 0] getInst]
    set box [$sink getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    incr tie_moved
  }
}
puts "Moved $tie_moved tie cells onto their sinks"

# PROBE: A NET WITH A SINGLE PIN THAT KEEPS ITS GUIDES
# Reads the slice's global route (5_1_grt.odb), takes every sink off the output net of one buffer,
# so that the net keeps a single pin and the guides of its route, and moves the buffer 60 um east,
# as the chip's routed repair can leave a net whose pin moved since the first route wrote its
# guides. With PROBE_CLEAR_GUIDES=1 the net's guides are taken out first, as the repair's second
# session (flow/chip/eco_place.tcl) does for every net. The detailed router then reads the guides.
# Run through the flow's run target with the slice's settings (make probe-stale-guides).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set block [ord::get_db_block]

set core [$block getCoreArea]
set buffer ""
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  if {$x < [$core xMin] + [$core dx] / 3 || $x > [$core xMax] - [$core dx] / 3} continue
  if {$y < [$core yMin] + [$core dy] / 3 || $y > [$core yMax] - [$core dy] / 3} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] < 2 || [llength [$net getITerms]] > 8} continue
  if {[llength [$net getBTerms]] > 0 || [llength [$net getGuides]] == 0} continue
  set buffer $inst
  break
}
if {$buffer eq ""} {
  error "probe: no buffer found"
}
set net [[$buffer findITerm X] getNet]
set sinks 0
foreach iterm [$net getITerms] {
  if {[$iterm getInst] ne $buffer} {
    $iterm disconnect
    incr sinks
  }
}
lassign [$buffer getLocation] x y
$buffer setLocation [expr {$x + [ord::microns_to_dbu 60.0]}] $y
if {$::env(PROBE_CLEAR_GUIDES)} {
  $net clearGuides
}
puts "PROBE buffer [$buffer getName], net [$net getName]: $sinks sinks taken off, moved 60 um east,\
  guides of the net [llength [$net getGuides]]"

# The router's track assignment follows the guides' reading; make probe-stale-guides stops the
# router there (DRT-0181) and reports whether it got that far.
set_thread_count $::env(NUM_CORES)
detailed_route -droute_end_iter 1 -verbose 1

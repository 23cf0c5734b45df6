# SETUP REPAIR
# The flow loads the slow and the fast corner, so repair sees both. Hold waits for the clock tree.
# The resize stage drops SETUP_SLACK_MARGIN, so the margin comes under a name of its own.
repair_timing -setup -setup_margin $::env(CHIP_SETUP_MARGIN) -skip_last_gasp

# TIE CELLS
# A tie cell can end up far from its one sink, a long net for nothing. Every placed tie cell with
# one sink is moved onto that sink, and detailed placement puts it beside. A macro's pin takes its
# tie cell just outside the macro's edge at the pin: moved onto the macro's corner, the snapshot
# buffers' 632 tied inputs (test inputs and write masks) on their north edges had their tie cells
# at the south-west corners, and nets of about 0.45 mm each around the buffers through the band
# under the slices.
set tie_moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set sinks [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    if {[llength $sinks] != 1} continue
    set sink_iterm [lindex $sinks 0]
    set sink [$sink_iterm getInst]
    set box [$sink getBBox]
    if {[[$sink getMaster] isBlock]} {
      set pin [$sink_iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set height [[$inst getMaster] getHeight]
      set width [[$inst getMaster] getWidth]
      set distances [dict create \
        north [expr {[$box yMax] - $y}] south [expr {$y - [$box yMin]}] \
        east [expr {[$box xMax] - $x}] west [expr {$x - [$box xMin]}]]
      set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      switch $edge {
        north { $inst setLocation $x [$box yMax] }
        south { $inst setLocation $x [expr {[$box yMin] - $height}] }
        east { $inst setLocation [$box xMax] $y }
        west { $inst setLocation [expr {[$box xMin] - $width}] $y }
      }
    } else {
      $inst setLocation [$box xMin] [$box yMin]
    }
    incr tie_moved
  }
}
puts "Moved $tie_moved tie cells onto their sinks"

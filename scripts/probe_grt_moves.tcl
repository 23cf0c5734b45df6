# PROBE: CELLS MOVED AFTER THE GLOBAL ROUTE
# Routes the slice's clock tree database (4_cts.odb) globally, then moves two buffers 60 um east
# and legalizes each, as the chip's global route stage does with cells over the slice array after
# a repair stops (flow/chip/route_layers.tcl). The first is moved outside an incremental session,
# the second through the stage's own move_beside_array_rerouted, taken from that file. For each
# buffer the probe reports whether every pin of its nets lies in a guide of its net, as the
# detailed router needs (DRT-0222 where one does not). The probe fails unless the stage's way
# leaves every pin in a guide; the move outside a session is reported as it is found.
# Run through the flow's run target with the slice's settings (make probe-grt-moves).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_iterations 30
set block [ord::get_db_block]

# The stage's procedure, read from its file, with the array's part replaced by the probe's move.
set stage [file join $::env(CHIP_ROOT) flow chip route_layers.tcl]
set text [read [open $stage]]
if {![regexp {proc move_beside_array_rerouted \{\} \{.*?\n\}\n} $text body]} {
  error "probe: move_beside_array_rerouted not found in $stage"
}
eval $body
rename ::detailed_placement ::detailed_placement_in_rows

# Two buffers in the core's middle third that drive a net of two to eight pins.
proc pick_buffers {count} {
  set core [[ord::get_db_block] getCoreArea]
  set picked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {$x < [$core xMin] + [$core dx] / 3 || $x > [$core xMax] - [$core dx] / 3} continue
    if {$y < [$core yMin] + [$core dy] / 3 || $y > [$core yMax] - [$core dy] / 3} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2 || [llength [$net getITerms]] > 8} continue
    lappend picked $inst
    if {[llength $picked] == $count} break
  }
  if {[llength $picked] != $count} {
    error "probe: found [llength $picked] buffers, not $count"
  }
  return $picked
}

# Pins of the cell's nets that lie in no guide of their net, from the router's current routes.
proc pins_outside_guides {inst file} {
  write_guides $file
  set guides [dict create]
  set lines [split [read [open $file]] \n]
  set name ""
  foreach line $lines {
    if {$line eq "(" || $line eq ""} continue
    if {$line eq ")"} { set name ""; continue }
    if {$name eq ""} { set name $line; continue }
    dict lappend guides $name [lrange $line 0 3]
  }
  set outside {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {![dict exists $guides [$net getName]]} {
      lappend outside "[$net getName] (no guides)"
      continue
    }
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found x y
      if {!$found} {
        set box [[$pin getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set in 0
      foreach rect [dict get $guides [$net getName]] {
        lassign $rect x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { set in 1; break }
      }
      if {!$in} {
        lappend outside "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
      }
    }
  }
  return $outside
}

lassign [pick_buffers 2] plain rerouted
set step [ord::microns_to_dbu 60.0]

# Outside an incremental session
lassign [$plain getLocation] x y
$plain setLocation [expr {$x + $step}] $y
::detailed_placement_in_rows
set plain_outside [pins_outside_guides $plain $::env(RESULTS_DIR)/probe_plain.guide]
puts "PROBE moved outside a session: [$plain getName], pins outside guides: [llength $plain_outside] $plain_outside"

# The stage's way
proc keep_out_of_array {} {
  lassign [$::rerouted getLocation] x y
  $::rerouted setLocation [expr {$x + $::step}] $y
}
move_beside_array_rerouted
set stage_outside [pins_outside_guides $rerouted $::env(RESULTS_DIR)/probe_stage.guide]
puts "PROBE moved by move_beside_array_rerouted: [$rerouted getName], pins outside guides: [llength $stage_outside] $stage_outside"

if {[llength $stage_outside] > 0} {
  error "probe: the stage's move leaves [llength $stage_outside] pins outside their guides"
}
puts "PROBE PASS"

global block dbu site_width
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# CAPTURE FLOPS
# Each link's capture flops stand at the core edge opposite their data pads, so every lane has the
# same short wire from its pad. The rx_clk spine that reaches them is built with the clock tree.
proc row_at {y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  error "no row at [expr {$y / double($::dbu)}]"
}

proc place_capture {port edge} {
  set net [[$::block findBTerm $port] getNet]
  set pad {}
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_IOPadIn [[[$iterm getInst] getMaster] getName]]} {
      set pad [$iterm getInst]
    }
  }
  set core_pin [[$pad findITerm p2c] getNet]
  set core [$::block getCoreArea]
  foreach iterm [$core_pin getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    lassign [[$pad findITerm p2c] getAvgXY] found x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set site [expr {round($::site_width * $::dbu)}]
    if {$edge eq "west"} {
      set x [expr {[$core xMin] + 4 * $site}]
      set y [expr {$y - $height / 2}]
    } else {
      set x [expr {[$core xMin] + (($x - $width / 2 - [$core xMin]) / $site) * $site}]
      set y [expr {[$core yMax] - $height}]
    }
    set row [row_at $y]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
  }
}

foreach k {0 1 2 3} edge {west west north north} {
  foreach bit {0 1 2 3 4 5 6 7} {
    place_capture "rx_data$k\[$bit\]" $edge
  }
}

# HOST READ AND FRAME REGISTERS
# The frame start rule compares the shots of all four slices, and the read select follows each
# read to the host. Placed freely, these registers sat at the middle of the die, over the slices,
# and were legalized at whichever channel mouth was nearest, so their compare logic crossed the
# array and wound around it. They are fixed in the east strip beside the host's pads, two to a row
# so that the strip keeps room for the nets that pass along it, with room between them for the
# resizer's larger flop (sg13g2_sdfrbpq_2 is 0.48 um wider). The payload words stay free beside
# their pairs' data stages, and the per-slice counters and shot copies near their slices.
set host_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isSequential]} continue
  if {[regexp {^u_host\.word|^u_snap\.read_select} $name]
      || ([regexp {^u_snap\.} $name] && ![regexp {^u_snap\.(g_buffer|read_pipe|word_|buffer_shot|skip_count|cfg_drop_count)} $name])} {
    lappend host_flops $inst
  }
}
set slice_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "trk_slice"} {
    set slice_right [expr {max($slice_right, [[$inst getBBox] xMax])}]
  }
}
set middle [expr {([[[$block findInst u_slice0] getBBox] yMax] + [[[$block findInst u_slice1] getBBox] yMin]) / 2}]
set rows_east {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $slice_right && abs(([$box yMin] + [$box yMax]) / 2 - $middle) < 70 * [$box dy]} {
    lappend rows_east $row
  }
}
set rows_east [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows_east]
set spacing [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set next 0
foreach row $rows_east {
  set box [$row getBBox]
  set x [$box xMin]
  set in_row 0
  while {$next < [llength $host_flops] && $in_row < 2} {
    set inst [lindex $host_flops $next]
    if {$x + [[$inst getMaster] getWidth] > [$box xMax]} break
    incr in_row
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] + $spacing}]
    incr next
  }
}
if {$next < [llength $host_flops]} {
  utl::error FLW 936 "only $next of [llength $host_flops] host registers found room in the east strip"
}
puts "Fixed $next host read and frame registers in the east strip"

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
# array and wound around it. They are fixed in the east strip beside the host's pads. Two to a row
# against slice 3's edge, they filled a 100 um window of the strip to 97% at placement, and the
# nets that pass along the strip had to cross them. One on every other row, at the middle of the
# strip's width and centred on the middle of the array's height, they leave free lanes beside and
# between them and spread their compare logic along the strip. The payload words stay free
# beside their pairs' data stages, and the per-slice counters and shot copies near their slices.
# So do the registered shot of a finished capture and the queued shot: fixed as well, their 32
# flops lengthened the column by 64 rows and the east strip's densest window on CI's stand-in
# views went from 68.15% to 70.62%.
set host_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isSequential]} continue
  if {[regexp {^u_host\.word|^u_snap\.read_select} $name]
      || ([regexp {^u_snap\.} $name]
          && ![regexp {^u_snap\.(g_buffer|read_pipe|word_|buffer_shot|skip_count|cfg_drop_count|new_capture_shot|queued_shot)} $name])} {
    lappend host_flops $inst
  }
}
set host_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $host_flops]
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
  if {[$box xMin] >= $slice_right} {
    lappend rows_east [list [$box yMin] $row]
  }
}
set rows_east [lmap entry [lsort -integer -index 0 $rows_east] {lindex $entry 1}]

# Every other row, centred on the middle of the array's height
set nearest 0
set nearest_distance inf
for {set index 0} {$index < [llength $rows_east]} {incr index} {
  set box [[lindex $rows_east $index] getBBox]
  set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $middle)}]
  if {$distance < $nearest_distance} {
    set nearest $index
    set nearest_distance $distance
  }
}
set first [expr {$nearest - 2 * ([llength $host_flops] / 2)}]
set last [expr {$first + 2 * ([llength $host_flops] - 1)}]
if {$first < 0 || $last >= [llength $rows_east]} {
  utl::error FLW 936 "the east strip has too few rows for [llength $host_flops] host registers on every other row"
}
set host_rows {}
for {set index $first} {$index <= $last} {incr index 2} {
  lappend host_rows [lindex $rows_east $index]
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $host_flops row $host_rows {
  set box [$row getBBox]
  set width [[$inst getMaster] getWidth]
  set x [expr {[$box xMin] + (([$box xMax] - [$box xMin] - $width) / 2 / $site) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
}
puts "Fixed [llength $host_flops] host read and frame registers in the east strip, one on every other row"

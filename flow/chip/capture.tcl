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

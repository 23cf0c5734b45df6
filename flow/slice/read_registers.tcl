set block [ord::get_db_block]
set site_width 0.48
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]

# READ REGISTERS AT THE MACRO PINS
# An SRAM output may drive 64 fF and cannot be buffered, so the register that each A_DOUT pin
# drives stands in the first two rows outside the halo, right at its pin. The pins are 11.24 um
# apart and a scan flop is 16.8 um wide, so neighbours alternate between the two rows. The
# registers stay FIRM through global placement and are released before legalization.
set fixed 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]

  # Rows inside the halo were cut, so the nearest rows that reach across the macro's middle lie
  # just outside it, below the pins of R0 and above those of MX.
  set pins_down [expr {[$macro getOrient] eq "R0"}]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] > $middle || [$row_box xMax] < $middle} continue
    if {$pins_down && [$row_box yMax] <= [$box yMin]} {
      lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] [$row_box yMin] [$row getOrient]]
    } elseif {!$pins_down && [$row_box yMin] >= [$box yMax]} {
      lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] [$row_box yMin] [$row getOrient]]
    }
  }
  set rows [lrange [lsort -integer -index 0 $rows] 0 1]
  if {[llength $rows] != 2} {
    utl::error FLW 942 "no two rows beside the pins of [$macro getName]"
  }

  set outputs {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    lappend outputs [list $x $iterm]
  }

  set index 0
  foreach output [lsort -integer -index 0 $outputs] {
    lassign $output x iterm
    set loads [lmap load [[$iterm getNet] getITerms] { expr {[$load isInputSignal] ? [$load getInst] : [continue]} }]
    if {[llength $loads] != 1} {
      utl::error FLW 941 "[$macro getName]/[[$iterm getMTerm] getName] drives [llength $loads] cells, expected its read register"
    }
    set register [lindex $loads 0]
    set width [ord::dbu_to_microns [[$register getMaster] getWidth]]
    lassign [lindex $rows [expr {$index % 2}]] distance bottom orientation
    set left [expr {$core_left + round(([ord::dbu_to_microns $x] - $width / 2 - $core_left) / $site_width) * $site_width}]
    $register setOrient $orientation
    $register setLocation [ord::microns_to_dbu $left] $bottom
    $register setPlacementStatus FIRM
    incr index
    incr fixed
  }
}
puts "Read registers fixed at the macro pins: $fixed"

# SCAN CHAIN
# The chain is stitched once the registers stand at their pins, so that it takes them in order.
source [file join [file dirname [info script]] scan_stitch.tcl]

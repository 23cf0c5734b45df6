set block [ord::get_db_block]
set band_height [ord::microns_to_dbu 30.0]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 910 "scan port $name is missing" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# FLOPS BY BAND
# One chain takes every scan flop in a serpentine over bands of the global placement, which
# keeps each link short.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set band [expr {$y / $band_height}]
  set key [expr {$band % 2 ? -$x : $x}]
  lappend flops [list $band $key $inst]
}
if {![llength $flops]} { utl::error FLW 911 "no scan flops to stitch" }
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# The chain must not end on a synchronizer's first stage, so such a flop moves to the front.
set last [lindex $flops end 2]
if {[string match *meta* [$last getName]]} {
  set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
}

# CHAIN
set scan_enable [port_net $block scan_en]
set previous [port_net $block scan_in]
foreach entry $flops {
  set inst [lindex $entry 2]
  foreach {pin net} [list SCD $previous SCE $scan_enable] {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
  }
  set previous [output_net $block [$inst findITerm Q] "[$inst getName]_scan_q"]
}

# SCAN OUTPUT
# The RTL ties scan_out low. That tie cell is removed and the port moves to the last flop's output.
set scan_out [$block findBTerm scan_out]
set old_net [$scan_out getNet]
if {$old_net ne "NULL"} {
  foreach iterm [$old_net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  $scan_out disconnect
  if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
    odb::dbNet_destroy $old_net
  }
}
if {[llength [$previous getBTerms]]} {
  utl::error FLW 912 "the last scan flop already drives a port"
}
$scan_out connect $previous
puts "Scan chain: [llength $flops] flops from scan_in to scan_out"

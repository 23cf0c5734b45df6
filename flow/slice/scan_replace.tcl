# SCAN FLOPS
# Swapped before the power grid is built, since scan_replace crashes on IHP once it exists.
scan_replace

set scan_flops 0
set plain_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[$master findMTerm SCD] ne "NULL"} {
    incr scan_flops
  } elseif {[$master findMTerm GATE] eq "NULL"} {
    incr plain_flops
  }
}
puts "Scan replacement: $scan_flops scan flops, $plain_flops flops left without scan"

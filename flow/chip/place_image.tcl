read_db $::env(CHIP_DB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set m [$inst getMaster]
  puts $out "[$m getType] [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out

read_db $::env(CHIP_DB)
set block [ord::get_db_block]
file mkdir $::env(OUT_DIR)

# ROUTE SETTINGS
# route_layers.tcl also splits nets and moves cells before the flow's route. That must not be
# repeated on a routed database, so only the resources it reads are taken here.
set min_layer [expr {[info exists ::env(MIN_ROUTING_LAYER)] ? $::env(MIN_ROUTING_LAYER) : "Metal2"}]
set max_layer [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "Metal5"}]
set_routing_layers -signal $min_layer-$max_layer
source [file join [file dirname [info script]] route_resources.tcl]

# GLOBAL ROUTE
# The route may end congested, because an overflowing map is the one most worth drawing.
pin_access
global_route -congestion_iterations 100 -verbose -allow_congestion \
  -congestion_report_file [file join $::env(OUT_DIR) congestion.rpt]

# GCELLS
# The router keeps each layer's full track count as the capacity and adds the tracks lost to
# blockages and adjustments to the usage, so a gcell blocked on every layer reads as full.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 975 "global route left no gcell grid in the block"
}
set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= [[$tech findLayer $min_layer] getRoutingLevel]
      && $level <= [[$tech findLayer $max_layer] getRoutingLevel]} {
    lappend layers $layer
  }
}

set die [$block getDieArea]
set grid_x [lmap value [concat [$grid getGridX] [$die xMax]] {ord::dbu_to_microns $value}]
set grid_y [lmap value [concat [$grid getGridY] [$die yMax]] {ord::dbu_to_microns $value}]
set out [open [file join $::env(OUT_DIR) gcells.csv] w]
puts $out [join [concat {x0 y0 x1 y1} [lmap layer $layers {
  string cat [$layer getName] _ [string index [$layer getDirection] 0]
}]] ,]
set total_usage 0
for {set ix 0} {$ix < [llength $grid_x] - 1} {incr ix} {
  for {set iy 0} {$iy < [llength $grid_y] - 1} {incr iy} {
    set row [list [lindex $grid_x $ix] [lindex $grid_y $iy] [lindex $grid_x $ix+1] [lindex $grid_y $iy+1]]
    foreach layer $layers {
      set usage [$grid getUsage $layer $ix $iy]
      lappend row "$usage/[$grid getCapacity $layer $ix $iy]"
      set total_usage [expr {$total_usage + $usage}]
    }
    puts $out [join $row ,]
  }
}
close $out
if {$total_usage == 0} {
  utl::error FLW 976 "the gcell grid holds no usage after the global route"
}

# OUTLINES
proc outline {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

set out [open [file join $::env(OUT_DIR) instances.txt] w]
puts $out "die [outline $die]"
puts $out "core [outline [$block getCoreArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "[$master getType] [$master getName] [$inst getName] [outline [$inst getBBox]]"
}
close $out

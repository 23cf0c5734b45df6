# ROUTED DATABASE REPAIR, SECOND SESSION
# Reads the first session's edited database (eco.tcl) with the fast corner alone, where
# tx_clk_div's latency is right, and repairs the hold that is left in func mode. Only new and
# resized cells are legalized. The detailed router cannot continue from this database: it reads
# some of its own wires at macro, pad and slice pins back as non-orthogonal (DRT-1010 on 27 nets
# of the first routed layout), and with those nets and the changed ones rerouted, 1,919 in all, its
# first pass ended with 392,819 markers. So every signal wire and guide is taken out, and the
# database is written as the tree's result of the variant eco, which the flow's global and
# detailed route then route anew.
source $::env(SCRIPTS_DIR)/util.tcl
set flow_dir [file dirname [file normalize [info script]]]

# LIBRARIES AND DATABASE
set ::env(CORNERS) fast
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_5_eco_edit.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(RESULTS_DIR)/5_5_eco_state.tcl

# PARASITICS
# Routed nets take their extracted values, at the fast corner's capacitance scale; the nets that
# the first session made or changed have no wires and keep the placement estimate.
source [file join $flow_dir .. slice corner_rc.tcl]
source [file join $flow_dir corner_rc.tcl]
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_5_eco_edit.spef
read_corner_spef $::env(OBJECTS_DIR)/5_5_eco_edit.spef

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CHIP_SDC)

# HOLD
puts "ECO hold at fast before:"
report_worst_slack -min
report_tns -min

log_cmd repair_timing -hold -hold_margin 0.1 -verbose
puts "ECO hold at fast after:"
report_worst_slack -min
report_tns -min

# PLACEMENT
# Unchanged cells are locked, so that only new and resized cells are legalized. New cells that
# landed over the slice array are first moved beside it.
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_master $name] || [dict get $before_master $name] ne [[$inst getMaster] getName]} {
    dict set moving $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "ECO new or resized cells: [dict size $moving]"
source [file join $flow_dir array_keepout.tcl]
log_cmd detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_place $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $before_place $name] 3]
  }
}
check_placement -verbose
global_connect

# WIRES AND GUIDES
# The first route's guides stay on the nets with the database. The global route of the variant
# writes new ones for each net it routes, but not for a net that it leaves out, such as a net
# that the repairs left with a single pin; the detailed router would route that net on its old
# guides, and where its pin has moved since, stop on it (DRT-0222). So every net's guides go with
# its wires.
set destroyed 0
set guided 0
set single 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  if {[llength [$net getGuides]] > 0} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      incr single
      puts "ECO guides taken out of a net with a single pin: [$net getName]"
    }
    $net clearGuides
    incr guided
  }
}
puts "ECO wires taken out: $destroyed"
puts "ECO guides taken out: $guided nets, $single of them with a single pin"

# RESULT
log_cmd write_db $::env(CHIP_ECO_OUTPUT)

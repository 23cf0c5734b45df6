source $::env(SCRIPTS_DIR)/util.tcl

# LIBRARIES AND DATABASE
# The typical corner is loaded beside slow and fast, since the clock-pin slew limit is judged there.
set ::env(CORNERS) "slow typ fast"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(SLICE_ECO_SOURCE)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
# A new route moves the loads of the nets that a round adds, and the two smallest buffers are the
# most sensitive to that (sg13g2_buf_1 gave 1.1 ns on 189 fF), so a round adds none of them.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
# With those two barred, the resizer took the delay cell sg13g2_dlygate4sd3_1 as its smallest
# buffer for fanout repair (five in each round), and one of them gave 1.96 ns on 217 fF on the
# path that failed sign-off. Delay cells are freed for the hold repair alone.
set delay_cells [get_lib_cells sg13g2_dlygate*]
set_dont_use $delay_cells

# The fillers go before the parasitics are read. Their supply pins are connected in an edited
# layout, and removing them later leaves the supplies' parasitics out of date, which stops the
# resizer (EST-0104).
log_cmd remove_fillers

# PARASITICS
# Nets keep the extracted values of the routed database until an edit touches them, and the
# resizer estimates each net it changes on a global route of its own. On the placement estimate,
# which has no sight of the detours around the track macro, one round put a buffer
# (sg13g2_buf_1) on a net that the new route made 189 fF, and the path lost 1.1 ns. The saved
# guides miss the antenna diodes that the router's rounds add, which stopped the resizer on such a
# net (RSZ-0074), so the round routes every net afresh: the extracted parasitics are taken from
# the wires first, then every signal wire is taken out (the detailed route redoes them all, since
# the router stops on its own saved wires, DRT-1010), and the global route of all nets gives the
# estimate. The global route holds back the same share of each layer as the flow's; the
# channels beside the track macro overflow without it.
source $::env(LAYER_PARASITICS_FILE)
set spef_files {}
if {[info exists ::env(SLICE_ECO_SPEF_DIR)] && $::env(SLICE_ECO_SPEF_DIR) ne ""} {
  foreach corner $::env(CORNERS) {
    lappend spef_files {*}[glob -nocomplain $::env(SLICE_ECO_SPEF_DIR)/${corner}_*.spef]
  }
}
set extracted [expr {[llength $spef_files] != [llength $::env(CORNERS)]}]
if {$extracted} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/5_route_eco_source.spef
}
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "ECO wires of all $cleared signal nets taken out"
source $::env(PRE_GLOBAL_ROUTE_TCL)
log_cmd global_route -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
if {$extracted} {
  read_corner_spef $::env(OBJECTS_DIR)/5_route_eco_source.spef
} else {
  foreach corner $::env(CORNERS) file $spef_files {
    log_cmd read_spef -corner $corner $file
  }
}
log_cmd global_route -start_incremental
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)

# REPORTS
proc violators {checks} {
  sta::redirect_string_begin
  report_check_types {*}$checks -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line all pin]} { lappend pins $pin }
  }
  return [lsort -unique $pins]
}

# Drivers whose load at the corner lies within the margin of their capacitance limit
proc loaded_drivers {corner margin} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_count 1000 -digits 4 -scenes [list [sta::find_scene $corner]]
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+ \((MET|VIOLATED)\)} $line all pin limit load]} {
      if {$load > (1.0 - $margin) * $limit} { lappend pins $pin }
    }
  }
  return $pins
}

proc clock_pin_slew {pin corner} {
  set scene [list [sta::find_scene $corner]]
  set worst 0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scene max 0 6])}]
    }
  }
  return $worst
}

proc fast_clock_pins {corner limit} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    if {[clock_pin_slew $pin $corner] > $limit} { lappend found $pin }
  }
  return $found
}

proc report_state {stage} {
  puts "ECO $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  puts "ECO $stage: slew violators [llength [violators -max_slew]],\
    capacitance violators [llength [violators -max_capacitance]],\
    clock pins over 0.15 ns at typ [llength [fast_clock_pins typ 0.150]],\
    drivers within [expr {round($::load_margin * 100)}]% of their capacitance limit at slow\
    [llength [loaded_drivers slow $::load_margin]]"
}

# Rerouting moves the loads of nets in the channels by a few percent, and one hold cell went from
# 297 to 302 fF against its 300 fF limit that way. Drivers within this share of a limit are
# buffered too.
set ::load_margin $::env(SLICE_ECO_LOAD_MARGIN)
report_state before

# FROZEN STATE
# Every instance and the pins of every net are noted, so that the placer moves only new and
# resized cells and the router redoes only nets whose pins changed or moved.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set before_master {}
set before_place {}
foreach inst [$block getInsts] {
  dict set before_master [$inst getName] [[$inst getMaster] getName]
  dict set before_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set before_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_pins [$net getName] [net_pins $net]
}

# MACRO PIN ROWS
# The rows beside each macro's pin edge carry its read registers and the wires into the pins, where
# the base route is densest. They are blocked while new cells are legalized.
set pin_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set depth [ord::microns_to_dbu 20.0]
  if {[$inst getOrient] eq "R0"} {
    lappend pin_rows [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
  } else {
    lappend pin_rows [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
  }
}

# CLOCK LEAVES
# Leaf nets that cross the track macro band reach their far registers with slow edges. Those
# registers move to a new buffer at their centroid, and the target lies below the 0.15 ns limit
# because the new nets are judged on estimates until they are routed.
set clock_slew_target 0.12
set clock_buffer sg13g2_buf_8
set split_loads {}
foreach pin [fast_clock_pins typ $clock_slew_target] {
  set net [get_nets -of_objects $pin]
  dict lappend split_loads [get_full_name $net] $pin
}
set index 0
dict for {net_name pins} $split_loads {
  set x 0
  set y 0
  foreach pin $pins {
    set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
    set x [expr {$x + [lindex $location 0]}]
    set y [expr {$y + [lindex $location 1]}]
  }
  set count [llength $pins]
  set location [list [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}]]
  log_cmd insert_buffer -buffer_cell $clock_buffer -net $net_name -load_pins $pins \
    -location $location -buffer_name eco_clkbuf_$index -net_name eco_clknet_$index
  incr index
}
puts "ECO split $index clock nets"

# MACRO OUTPUTS
# Every SRAM output over its 64 fF limit gets a buffer at the pin, so that the macro drives only
# the buffer and the long wire across the band is driven by a standard cell.
set macro_buffer sg13g2_buf_4
set index 0
foreach pin [violators -max_capacitance] {
  set pin [get_pins $pin]
  if {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    log_cmd insert_buffer -buffer_cell $macro_buffer -net [get_full_name [get_nets -of_objects $pin]] \
      -buffer_name eco_doutbuf_$index -net_name eco_doutnet_$index
    incr index
  }
}
puts "ECO buffered $index macro outputs"

# SLEW AND CAPACITANCE
log_cmd repair_design -slew_margin 20 -cap_margin 20 -verbose

# WEAK DRIVERS
# The base flow's placement buffers are often sg13g2_buf_1 and sg13g2_buf_2 on nets of 150 to
# 300 fF, and the new route of the whole slice moves such loads by tens of fF: a buf_1 at 208 fF
# gave 1.11 ns on the path that failed sign-off. Every buffer of those two sizes above half of
# buf_1's 300 fF limit becomes an sg13g2_buf_4, whose input adds about 1.3 fF upstream. A delay
# cell above that load keeps its delay for hold and drives an sg13g2_buf_4 that takes its net.
set weak_load_ff 150.0
set weak_buffers {}
set weak_delays {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![regexp {^sg13g2_(buf_[12]|dlygate4sd[123]_1)$} $master]} continue
  set pin [get_pins -of_objects $inst -filter "direction == output"]
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} continue
  set load [expr {[$net capacitance [sta::find_scene slow] max] * 1e15}]
  if {$load <= $weak_load_ff} continue
  if {[string match sg13g2_buf_* $master]} {
    lappend weak_buffers [get_full_name $inst]
  } else {
    set location [[sta::sta_to_db_inst $inst] getLocation]
    lappend weak_delays [list [get_full_name $net] \
      [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]]
  }
}
set index 0
# Each buffer starts at its delay cell and is legalized with the round's other new cells. Ahead of
# repair_design, which readies the resizer's legalizer, such an insertion stopped on signal 8.
foreach delay $weak_delays {
  lassign $delay net location
  log_cmd insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location $location \
    -buffer_name eco_dlybuf_$index -net_name eco_dlynet_$index
  incr index
}
foreach inst $weak_buffers {
  log_cmd replace_cell $inst sg13g2_buf_4
}
set resized [llength $weak_buffers]
puts "ECO weak drivers over $weak_load_ff fF at slow: $resized buffers resized, $index delay cells buffered"

# The resizer rates each net on its own estimate, which is far below the extracted load on nets
# detoured around the track macro, so it passes over some of them. Their drivers get a strong
# buffer instead, and so do drivers within the load margin.
set drive_buffer sg13g2_buf_8
set index 0
set driven {}
foreach name [concat [violators -max_slew] [loaded_drivers slow $::load_margin]] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} continue
  set net [get_nets -of_objects $pin]
  if {[dict exists $driven [get_full_name $net]]} continue
  dict set driven [get_full_name $net] 1
  if {[catch {insert_buffer -buffer_cell $drive_buffer -net [get_full_name $net] \
         -buffer_name eco_drvbuf_$index -net_name eco_drvnet_$index} message]} {
    utl::warn FLW 932 "no buffer on [get_full_name $net]: $message"
    continue
  }
  incr index
}
puts "ECO buffered $index drivers"

# SETUP AND HOLD
# A round whose router stops on DRT-1010 routes the whole slice again, which cost one path 0.5 ns
# of setup after the repair had judged it, so setup is repaired with the round's margin.
log_cmd repair_timing -setup -setup_margin $::env(SLICE_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
unset_dont_use $delay_cells
log_cmd repair_timing -hold -hold_margin 0.05 -verbose
report_state edited

# PLACEMENT
foreach box $pin_rows {
  odb::dbBlockage_create $block {*}$box
}

# Unchanged cells are locked, so that only new and resized cells are legalized.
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
log_cmd detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_place $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $before_place $name] 3]
  }
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose
global_connect

# WIRES TO REDO
# A net is routed again when its pins changed, or when one of its cells is new, resized or moved.
set dirty {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
    dict set dirty $name 1
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    set place [list {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $moving $inst_name] || [lrange [dict get $before_place $inst_name] 0 2] ne $place} {
      dict set dirty $name 1
      break
    }
  }
}
set destroyed 0
dict for {name flag} $dirty {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO nets to route: [dict size $dirty], wires destroyed: $destroyed"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# DETAILED ROUTE
# The global route's settings (route_layers.tcl) run pin access on one thread, and the thread
# count stays with the session, so the detailed route gets the flow's count back: without it a
# round's detailed route ran on one thread.
set_thread_count $::env(NUM_CORES)
# The markers are written every other pass, so that a route that stalls shows where.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -drc_report_iter_step 2 -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1

# The router can read back some of its own wires at macro and block pins from a saved database as
# non-orthogonal (DRT-1010) and stop. Clearing the nets that it names only brought up others, so
# every signal wire is then cleared and the whole slice routed again from its guides.
proc route_detail {route_args} {
  utl::teeStringBegin
  set failed [catch {log_cmd detailed_route {*}$route_args} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![regexp {DRT-1010} $text]} {
    error $message
  }
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "ECO the router stopped on DRT-1010, wires of all $cleared signal nets destroyed"
  log_cmd detailed_route {*}$route_args
}
route_detail $route_args

# ANTENNAS
# Rerouted long nets can break the antenna rule again, and each round of diodes needs a route.
set round 0
while {[check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  route_detail $route_args
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_eco.log

# FILL AND SUPPLIES
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  utl::error FLW 931 "The ECO left unrouted nets."
}

# RESULT
report_design_area
log_cmd write_db $::env(RESULTS_DIR)/5_route.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

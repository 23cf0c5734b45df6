# ROUTED DATABASE REPAIR, FIRST SESSION
# Repairs the detailed route's database on its extracted parasitics at three corners: clock pins
# over the slew limit, drivers over their slew or capacitance limit, setup, and hold except from
# core_clk into tx_clk_div. The edited database, not yet legalized, goes to 5_5_eco_edit.odb, and
# the routed database's instances and net pins to 5_5_eco_state.tcl. The second session
# (eco_place.tcl) repairs the hold that is left at the fast corner alone and legalizes, and the
# flow then routes the result anew as the variant eco.
source $::env(SCRIPTS_DIR)/util.tcl

# LIBRARIES AND DATABASE
# The typical corner is loaded beside slow and fast, since the clock-pin slew limit is judged there.
set ::env(CORNERS) "slow typ fast"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/$::env(CHIP_ECO_SOURCE)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# The fillers go before the parasitics are read, since removing them later leaves the supplies'
# parasitics out of date, which stops the resizer (EST-0104).
log_cmd remove_fillers

# PARASITICS
# Sign-off extracts with the kit's nominal rules and scales every capacitance by 1.12 at slow and
# 0.88 at fast. The slice flow's corner settings scale the extracted SPEF so, and the chip's own
# set the wire estimates, with the flow's corrected Metal4 and Metal5 values. Nets keep their
# extracted values until an edit touches them; the placement estimate comes first, so that the
# resizer estimates each net it changes afresh.
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir .. slice corner_rc.tcl]
source [file join $flow_dir corner_rc.tcl]
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_5_eco_source.spef
read_corner_spef $::env(OBJECTS_DIR)/5_5_eco_source.spef

# CONSTRAINTS
# The project's SDC in the functional mode, which sign-off times at 137.5 MHz. Shift runs at
# 40 ns, and its hold paths were repaired in the flow's mode before the route. With several
# corners loaded, tx_clk_div takes the slow corner's latency up to its divider at the fast corner
# as well, so hold from core_clk into tx_clk_div is left out here, as in the tree's repair, and
# repaired in the second session with the fast corner alone (eco_place.tcl).
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CHIP_SDC)
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk_div]

# tx_clk, generated on its output pad from core_clk, mixes the corners the other way, and the
# transmit lanes read hold -3.273 ns and setup -1.79 ns here (on the first routed layout) where the
# stage judge, one corner a session, reads both met by more than 1 ns at global route. The lanes'
# hold is left to the second session, and their setup to sign-off.
set_false_path -to [get_ports {tx_data[*]}]

# REPORTS
# An output pad's own pin drives the board's 8 pF, beyond the pad's Liberty limits but within its
# tables, and sign-off judges it against the tables. Such pins are left out of the counts, or no
# route could ever be kept.
proc board_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { return 0 }
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isPad]} { return 0 }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} { return 0 }
  foreach bterm [[sta::sta_to_db_net $net] getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { return 1 }
  }
  return 0
}

proc violators {checks} {
  sta::redirect_string_begin
  report_check_types {*}$checks -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line all pin] && ![board_pin $pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Drivers whose load at the corner lies within the margin of their capacitance limit
proc loaded_drivers {corner margin} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_count 2000 -digits 4 -scenes [list [sta::find_scene $corner]]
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

# A reroute moves a load by a few percent, so drivers within this share of their capacitance limit
# are buffered too (the slice's second round needed it).
set ::load_margin 0.05
report_state before

# The top's registers are balanced buffer by buffer on the extraction (clock_balance.tcl).
source [file join $flow_dir clock_balance.tcl]
lassign [balance_plan $block] balance_edits

# A route that meets every limit on its extraction is not edited. It is still routed anew, since
# its antennas were left to the new route, and the second session still judges hold at the fast
# corner alone.
set clean [expr {[worst_slack -max] >= 0 && [worst_slack -min] >= 0 \
  && ![llength [violators -max_slew]] && ![llength [violators -max_capacitance]] \
  && ![llength [fast_clock_pins typ 0.150]] && ![llength $balance_edits]}]
if {$clean} {
  puts "ECO the route meets every limit, no edit"
}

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

if {!$clean} {
  # CLOCK LEAVES
  # Registers whose clock pin is over the target at typical move to a new buffer at their centroid.
  # The target lies below the 0.15 ns limit, since the new nets are judged on estimates until routed.
  set clock_slew_target 0.12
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
    log_cmd insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name -load_pins $pins \
      -location $location -buffer_name eco_clkbuf_$index -net_name eco_clknet_$index
    incr index
  }
  puts "ECO split $index clock nets"

  # SLEW AND CAPACITANCE
  log_cmd repair_design -slew_margin 20 -cap_margin 20 -verbose

  # CLOCK BALANCE
  # Planned again once the clock leaves are split, since a split on the pad's net puts a buffer
  # ahead of the divider (0.17 ns on the first routed layout of the new trees). The repair above
  # has estimated the nets that the split made.
  balance_apply $block [lindex [balance_plan $block] 0]

  # The resizer rates each net on its own estimate, which lies below the extracted load on detoured
  # nets, so it passes over some of them. Their drivers get a strong buffer instead, and so do
  # drivers within the load margin.
  set index 0
  set driven {}
  foreach name [concat [violators -max_slew] [violators -max_capacitance] [loaded_drivers slow $::load_margin]] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} continue
    if {[$pin is_top_level_port]} continue
    set net [get_nets -of_objects $pin]
    if {[llength $net] != 1 || [dict exists $driven [get_full_name $net]]} continue
    # Clock nets were split above, and pad nets keep their pads' own loads.
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK" || [$db_net isDoNotTouch]} continue
    if {[llength [lmap iterm [$db_net getITerms] {
          if {![[[$iterm getInst] getMaster] isPad]} continue
          set iterm }]]} continue
    dict set driven [get_full_name $net] 1
    if {[catch {insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] \
           -buffer_name eco_drvbuf_$index -net_name eco_drvnet_$index} message]} {
      utl::warn FLW 941 "no buffer on [get_full_name $net]: $message"
      continue
    }
    incr index
  }
  puts "ECO buffered $index drivers"

  # WEAK DRIVERS
  # The new route of the whole chip moves the loads of long nets by tens of fF, and the smallest
  # buffers are the most sensitive to that. Every sg13g2_buf_1 or sg13g2_buf_2 that drives more
  # than 150 fF at slow (half of buf_1's limit) becomes an sg13g2_buf_4, as in the slice's rounds.
  set resized 0
  foreach inst [get_cells *] {
    if {![regexp {^sg13g2_buf_[12]$} [get_property $inst ref_name]]} continue
    set net [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    if {[llength $net] != 1} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK" || [$db_net isDoNotTouch]} continue
    if {[$net capacitance [sta::find_scene slow] max] * 1e15 <= 150.0} continue
    log_cmd replace_cell [get_full_name $inst] sg13g2_buf_4
    incr resized
  }
  puts "ECO weak buffers resized: $resized"

  # SETUP AND HOLD
  # The repair's margins cover what the new route of the whole chip moved: a receiver 0 path that
  # this repair had left at +0.05 ns or better read -0.201 ns at sign-off on the new route, and a
  # scan path left at +0.05 ns of hold read -0.010 ns at fast.
  log_cmd repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose
  log_cmd repair_timing -hold -hold_margin 0.1 -verbose
  report_state edited
}

# Nets whose pins changed lose their old wires here, so that the second session estimates them.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO wires of changed nets destroyed: $destroyed"

# RESULT
log_cmd write_db $::env(RESULTS_DIR)/5_5_eco_edit.odb
set state [open $::env(RESULTS_DIR)/5_5_eco_state.tcl.part w]
puts $state [list set before_master $before_master]
puts $state [list set before_place $before_place]
puts $state [list set before_pins $before_pins]
close $state
file rename -force $::env(RESULTS_DIR)/5_5_eco_state.tcl.part $::env(RESULTS_DIR)/5_5_eco_state.tcl

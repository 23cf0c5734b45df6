source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SLICE_REPORT_ODB)
source $::env(LAYER_PARASITICS_FILE)
set stage [file rootname $::env(SLICE_REPORT_ODB)]

# PARASITICS
# They come before the SDC, whose port budgets are measured from the clock arrivals.
if {[string match 4_* $stage]} {
  estimate_parasitics -placement
} elseif {[string match 5_1_* $stage]} {
  estimate_parasitics -global_routing
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$stage.spef
  read_corner_spef $::env(OBJECTS_DIR)/$stage.spef
}
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)

# TIMING
proc worst_slack {scene delay} {
  set worst 1e30
  foreach path [find_timing_paths -scenes $scene -path_delay $delay] {
    set worst [expr {min($worst, [$path slack])}]
  }
  return [expr {$worst * 1e9}]
}
set setup_slack 1e30
foreach scene {slow fast} {
  set setup [worst_slack $scene max]
  set hold [worst_slack $scene min]
  set setup_slack [expr {min($setup_slack, $setup)}]
  puts [format "Scene %s: setup WNS %.3f ns, hold WNS %.3f ns" $scene $setup $hold]
}
report_tns -max
report_tns -min
report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3
report_checks -scenes fast -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3
report_checks -scenes slow -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 3

# CLOCK TREE
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 3
  report_clock_skew -scenes $scene -digits 3
}

# CLOCK PIN SLEW
# Sign-off holds every register clock pin to 150 ps at the typical corner.
if {"typ" in $::env(CORNERS)} {
  set scene [list [sta::find_scene typ]]
  set worst 0.0
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scene max 0 6])}]
      }
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew > 0.150} { incr over }
  }
  puts [format "Clock pin slew at typ: worst %.1f ps, %d pins over 150 ps" [expr {$worst * 1e3}] $over]
}

# SLEW AND CAPACITANCE
foreach scene {slow fast} {
  report_check_types -max_slew -max_capacitance -max_count 3 -digits 4 -scenes [list [sta::find_scene $scene]]
}

# CELLS
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [regsub {_[0-9]+$} [[$inst getMaster] getName] ""]
}
foreach name {sg13g2_buf sg13g2_dlygate4sd3 sg13g2_dlygate4sd1 sg13g2_antennanp sg13g2_fill sg13g2_decap} {
  if {[dict exists $counts $name]} { puts "Cells $name*: [dict get $counts $name]" }
}
report_design_area

# GATE
# A stage whose setup slack lies below this bound goes no further.
if {[info exists ::env(SLICE_MIN_SETUP_SLACK)] && $setup_slack < $::env(SLICE_MIN_SETUP_SLACK)} {
  utl::error FLW 930 [format "setup WNS %.3f ns is below %s ns after %s" \
    $setup_slack $::env(SLICE_MIN_SETUP_SLACK) $stage]
}

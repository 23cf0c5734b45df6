source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SLICE_REPORT_ODB)
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set strict [expr {[info exists ::env(SLICE_STRICT)] && $::env(SLICE_STRICT)}]
set global_placement [string match *_gp.odb $::env(SLICE_REPORT_ODB)]
set failures {}

# TIMING
puts "Placed timing of $::env(SLICE_REPORT_ODB)"
proc worst_slack {scene delay} {
  set worst 1e30
  foreach path [find_timing_paths -scenes $scene -path_delay $delay] {
    set worst [expr {min($worst, [$path slack])}]
  }
  return [format %.3f [expr {$worst * 1e9}]]
}
foreach scene {slow fast} {
  puts "Scene $scene: setup WNS [worst_slack $scene max] ns, hold WNS [worst_slack $scene min] ns"
}
report_tns -max
report_tns -min
report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3
report_checks -scenes fast -path_delay min -group_path_count 3 -digits 3

# CONSTRAINTS
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  lappend failures "check_setup found unconstrained endpoints, unclocked registers or loops"
}

# SUPPLIES
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$unconnected} { lappend failures "$unconnected supply pins are unconnected" }
# Cells are not on rows yet after global placement, so the grid is then checked with the
# macros and fixed cells only.
set grid_scope [expr {$global_placement ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_scope} message]} {
    lappend failures "check_power_grid -net $net: $message"
  }
}

foreach failure $failures { puts "FAIL: $failure" }
if {$strict && [llength $failures]} {
  utl::error FLW 920 "[llength $failures] placement checks failed"
}

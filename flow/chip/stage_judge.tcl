# STAGE TIMING, ONE CORNER
# Reads a database of the clock tree or a later stage with the committed SDC in the mode that
# SIGNOFF_MODE names, one corner loaded and propagated clocks. Parasitics come first, since the
# SDC measures port budgets from the clock arrivals.
set corner $::env(CHIP_CORNER)
foreach lib $::env(CHIP_LIBS) {
  read_liberty $lib
}
read_db $::env(CHIP_DB)
source [file join [file dirname [info script]] corner_rc.tcl]
set stage [file rootname [file tail $::env(CHIP_DB)]]

# PARASITICS
if {[string match 4_* $stage]} {
  estimate_parasitics -placement
} elseif {[string match 5_1_* $stage]} {
  estimate_parasitics -global_routing
} else {
  # The extraction reaches the timer only through a SPEF: read without it, the routed databases'
  # nets kept their pin loads alone (a 1 mm clock trunk at 16 fF), and the final judge read hold
  # -0.424 ns into the snapshot buffers where sign-off read every hold met. The SPEF takes the
  # corner's capacitance scale, as sign-off's does.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  set spef [file rootname $::env(CHIP_DB)]_judge_$corner.spef
  write_spef $spef
  set scale [dict get $::chip_cap_scale $corner]
  exec sed -i -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef
  if {[catch {exec grep -q "^\\*C_UNIT $scale PF\$" $spef}]} {
    utl::error FLW 961 "$spef has no capacitance unit of 1 PF to scale"
  }
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC)

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

# SLACK BY CLOCK AND LINK
set mode $::env(SIGNOFF_MODE)
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk_div} {
  if {![llength [get_clocks -quiet $clock]]} continue
  puts [format "%s %s %-10s setup %8s hold %8s" $mode $corner $clock \
    [worst max -to [get_clocks $clock]] [worst min -to [get_clocks $clock]]]
}
foreach k {0 1 2 3} {
  puts [format "%s %s rx_data%d   setup %8s hold %8s" $mode $corner $k \
    [worst max -from [get_ports "rx_data$k\[*\]"]] [worst min -from [get_ports "rx_data$k\[*\]"]]]
}
puts [format "%s %s tx_data    setup %8s hold %8s" $mode $corner \
  [worst max -to [get_ports {tx_data[*]}]] [worst min -to [get_ports {tx_data[*]}]]]
report_tns -max
report_tns -min
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3

# CLOCK TREE
report_clock_latency -digits 3
report_clock_skew -digits 3

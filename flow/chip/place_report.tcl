# CORNER RESERVE
# The turning areas' blocked rows are freed for the tree and the repairs.
source [file join [file dirname [info script]] corner_reserve.tcl]
corner_reserve_remove

# PLACEMENT REPORT
# Slack per clock at the slow corner and hold at the fast corner, ports apart, with ideal clocks.
set report $::env(REPORTS_DIR)/3_chip_timing.rpt
set out [open $report w]
estimate_parasitics -placement

proc worst {side corner args} {
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk_div} {
  puts $out [format "%-12s setup %8s  hold %8s" $clock \
    [worst max slow -to [get_clocks $clock]] [worst min fast -to [get_clocks $clock]]]
}
foreach k {0 1 2 3} {
  puts $out [format "rx_data%d     setup %8s  hold %8s" $k \
    [worst max slow -from [get_ports "rx_data$k\[*\]"]] [worst min fast -from [get_ports "rx_data$k\[*\]"]]]
}
puts $out [format "tx_data      setup %8s  hold %8s" \
  [worst max slow -to [get_ports {tx_data[*]}]] [worst min fast -to [get_ports {tx_data[*]}]]]
puts $out "tns slow [format %.3f [total_negative_slack -corner slow -max]]"
close $out

report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded > $::env(REPORTS_DIR)/3_chip_worst.rpt

# STRIP DENSITY
source [file join [file dirname [info script]] strip_density.tcl]
strip_density $::env(REPORTS_DIR)/3_strip_density.rpt

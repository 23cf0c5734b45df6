# PLACED TIMING, ONE CORNER
# Reads the placed database with the committed SDC in the mode that SIGNOFF_MODE names, with
# one corner loaded and placement parasitics. Clocks are ideal except the forwarded tx_clk.
set corner $::env(CHIP_CORNER)
foreach lib $::env(CHIP_LIBS) {
  read_liberty $lib
}
read_db $::env(CHIP_DB)
read_sdc $::env(CHIP_SDC)
source [file join [file dirname [info script]] corner_rc.tcl]
estimate_parasitics -placement

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

puts [format "%s %s core_clk setup %s hold %s" $::env(SIGNOFF_MODE) $corner \
  [worst max -to [get_clocks core_clk]] [worst min -to [get_clocks core_clk]]]
foreach k {0 1 2 3} {
  puts [format "%s %s rx_data%d setup %s hold %s" $::env(SIGNOFF_MODE) $corner $k \
    [worst max -from [get_ports "rx_data$k\[*\]"]] [worst min -from [get_ports "rx_data$k\[*\]"]]]
}
puts [format "%s %s tx_data setup %s hold %s" $::env(SIGNOFF_MODE) $corner \
  [worst max -to [get_ports {tx_data[*]}]] [worst min -to [get_ports {tx_data[*]}]]]
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format full -fields {fanout} -digits 3

# HOLD AT THE FAST CORNER, ONE CORNER LOADED
# With slow and fast loaded together, tx_clk_div takes the slow corner's latency up to its
# divider at the fast corner too, so the tree's repair hold-fixes no path from core_clk into
# tx_clk_div (repair_clocked.tcl). This session loads the fast corner alone, where that latency is
# right, reads the project's SDC in the functional mode, where tx_clk_div exists, and repairs every
# hold miss that is left. Shift's hold paths were repaired by the tree's two-corner repair in the
# flow's mode. The database of the tree is written back in place.
foreach lib $::env(CHIP_LIBS) {
  read_liberty $lib
}
read_db $::env(CHIP_DB)
source [file join [file dirname [info script]] corner_rc.tcl]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC)

puts "Hold before:"
report_worst_slack -min
report_tns -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# The new cells are legalized with the others, out of the slice array.
source [file join [file dirname [info script]] array_keepout.tcl]
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts "Hold after:"
report_worst_slack -min
report_tns -min
report_worst_slack -max
write_db $::env(CHIP_DB)

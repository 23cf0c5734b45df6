# SETUP AT THE SLOW CORNER, ONE CORNER LOADED
# With slow and fast loaded together, the tree stage's setup repair put 23 buffers in a row on one
# receiver 1 path (about 3.5 ns), and the global route's repair ended at +0.015 ns on its own
# reading where the one-corner judge read -0.586 ns. The tree's hook (repair_clocked.tcl) repairs
# hold only, and this session repairs setup with the slow corner alone on the tree's database, on
# the placement estimate, before the hold repair at the fast corner alone (hold_fast.tcl). The
# database of the tree is written back in place.
foreach lib $::env(CHIP_LIBS) {
  read_liberty $lib
}
read_db $::env(CHIP_DB)
source [file join [file dirname [info script]] corner_rc.tcl]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC)

puts "Setup before:"
report_worst_slack -max
report_tns -max
# The repair inserts no buffers here. With buffering it strung 44 sg13g2_buf_1 cells in one 25 um
# spot after a nand3 on receiver 1's path to its open-shot register, 5.4 ns of delay: setup at
# slow read -1.87 ns after this repair and -1.40 ns after the global route's. Without buffering it
# read -1.14 ns here and -0.40 ns after the global route, whose repair buffers the long wires.
repair_timing -setup -skip_buffering -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

# The new cells are legalized with the others, out of the slice array.
source [file join [file dirname [info script]] array_keepout.tcl]
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts "Setup after:"
report_worst_slack -max
report_tns -max
report_worst_slack -min
write_db $::env(CHIP_DB)

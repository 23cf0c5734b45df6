source /opt/signoff/sdc.tcl

# Sign-off names the mode. The flow runs without it and times the functional clock with scan_en
# and scan_mode left free, so that shift paths through the scan muxes get hold repair too.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set shift [expr {$mode eq "shift"}]

# CORE CLOCK
set period [expr {$shift ? 40.0 : 7.273}]
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODES
# Functional mode: the scan muxes select D and the clock gates follow their enables.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}
# Shift mode: the chain is selected and every clock gate is held open by its test enable.
if {$shift} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Every slice port is registered on both sides of the boundary, so a port path is a flop's
# clock-to-output and a wire on each side. Each side gets about half the period: the outside
# 45%, the inside what is left after setup and uncertainty.
set outside [at_mean_arrival core_clk]
set input_budget [expr {0.45 * $period}]
set output_budget [expr {0.45 * $period}]

# RESET
# rst_n is released synchronously by the chip's reset synchronizer, so recovery and removal
# are timed against core_clk like any other registered input.
set_input_delay {*}$outside -max $input_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.1 [get_ports rst_n]

# EVENT PORT
set event_inputs [get_ports {evt_valid evt_marker evt_bad evt_pixel[*] evt_ts[*] evt_shot[*]}]
set_input_delay {*}$outside -max $input_budget $event_inputs
set_input_delay {*}$outside -min 0.1 $event_inputs
set_output_delay {*}$outside -max $output_budget [get_ports evt_ready]
set_output_delay {*}$outside -min 0.0 [get_ports evt_ready]

# CONFIGURATION PORT
set config_inputs [get_ports {cfg_valid cfg_addr[*] cfg_data[*]}]
set_input_delay {*}$outside -max $input_budget $config_inputs
set_input_delay {*}$outside -min 0.1 $config_inputs

# SNAPSHOT PORT
set_input_delay {*}$outside -max $input_budget [get_ports snap_take]
set_input_delay {*}$outside -min 0.1 [get_ports snap_take]
set snapshot_outputs [get_ports {snap_valid snap_addr[*] snap_data[*]}]
set_output_delay {*}$outside -max $output_budget $snapshot_outputs
set_output_delay {*}$outside -min 0.0 $snapshot_outputs

# STATUS PORT
set status_outputs [get_ports {sts_ready sts_pass_done sts_pass_shot[*] sts_pass_bad sts_pass_capture sts_pass_cycles[*] sts_snap_skip sts_cfg_full sts_cfg_drop}]
set_output_delay {*}$outside -max $output_budget $status_outputs
set_output_delay {*}$outside -min 0.0 $status_outputs

# SCAN PORTS
# scan_in and scan_out join the chip's chain through its own registers, so they take the same
# split. The flow times them at the functional period, which covers shift at 40 ns.
set scan_inputs [get_ports {scan_en scan_mode scan_in}]
set_input_delay {*}$outside -max $input_budget $scan_inputs
set_input_delay {*}$outside -min 0.1 $scan_inputs
set_output_delay {*}$outside -max $output_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]

source /opt/signoff/sdc.tcl

# Sign-off names the mode. The flow runs without it and then times the functional clocks with
# scan_mode and scan_en left free, so that shift paths get hold repair too.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set shift [expr {$mode eq "shift"}]
set links {0 1 2 3}

# CORE CLOCK
create_clock -name core_clk -period [expr {$shift ? 40.0 : 7.273}] [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# LINK CLOCKS
foreach k $links {
  create_clock -name rx_clk$k -period [expr {$shift ? 40.0 : 10.0}] [get_ports rx_clk$k]
  set_clock_uncertainty -setup 0.3 [get_clocks rx_clk$k]
  set_clock_uncertainty -hold 0.05 [get_clocks rx_clk$k]
}

# HOST CLOCKS
# tx_clk_div is defined on the clock mux after the divider register, since the tree builder
# stops on a clock defined on the register's own output. In shift the mux passes core_clk.
# tx_clk rises on the core_clk fall that follows the tx_clk_div fall, so data launched on
# tx_clk_div changes half a core period after the forwarded rise.
set tx_clock_mux u_host.u_clock_mux.u_cell
if {!$shift} {
  create_generated_clock -name tx_clk_div -source [get_ports core_clk] -divide_by 2 [get_pins $tx_clock_mux/X]
  set_clock_uncertainty -setup 0.4 [get_clocks tx_clk_div]
  set_clock_uncertainty -hold 0.05 [get_clocks tx_clk_div]
  create_generated_clock -name tx_clk -source [get_ports core_clk] -edges {4 6 8} [get_ports tx_clk]
  set_clock_uncertainty -setup 0.4 [get_clocks tx_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks tx_clk]
}

# STATUS COPY
# The host's status copy is loaded on core_clk only while the host is idle (asserted in the host
# RTL), and the header reads it from its seventh byte on, six divided periods after the frame
# starts. Its paths to tx_clk_div get two divided periods for setup, with hold at the first edge.
if {!$shift} {
  set status_copy [get_cells u_host.status*]
  set_multicycle_path -setup -end 2 -from $status_copy -to [get_clocks tx_clk_div]
  set_multicycle_path -hold -end 1 -from $status_copy -to [get_clocks tx_clk_div]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODES
# Sign-off holds the scan controls in each mode. The flow leaves them free.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]

  # With scan_en low, scan_in reaches only scan inputs that no flop selects, so its value never
  # matters in func. Holding it removes those paths, which would otherwise cross into rx_clk.
  set_case_analysis 0 [get_ports {scan_in[*]}]
} elseif {$shift} {
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  # The scan pins are timed in shift alone, so their setup paths exist only in the flow, where
  # they would be timed at the functional period and, into the link domains, against an rx_clk
  # edge. Their hold paths stay, for repair of the shift paths (scan_in gets its delay here).
  set_false_path -setup -from [get_ports {scan_en scan_mode scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]

  # With scan_mode free the host registers are also clocked by core_clk through the clock mux,
  # which pairs tx_data with tx_clk in a way that neither mode has. Hold at those pins is judged
  # in func alone.
  if {[llength [get_clocks -quiet tx_clk]]} {
    set_false_path -hold -to [get_ports {tx_data[*]}]
  }
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [all_outputs]

# SENSOR LINKS
# Data changes 0.8 to 6.5 ns after the launching rx_clk rise at the pins.
foreach k $links {
  set_input_delay -clock rx_clk$k -max 6.5 [get_ports "rx_data$k\[*\]"]
  set_input_delay -clock rx_clk$k -min 0.8 [get_ports "rx_data$k\[*\]"]
}

# HOST LINK
if {!$shift} {
  set_output_delay -clock tx_clk -max 6.5 [get_ports {tx_data[*]}]
  set_output_delay -clock tx_clk -min -1.0 [get_ports {tx_data[*]}]
} else {
  set_output_delay -clock core_clk -max 10.0 [get_ports {tx_clk tx_data[*]}]
  set_output_delay -clock core_clk -min 0.0 [get_ports {tx_clk tx_data[*]}]
}

# SNAPSHOT BUFFERS
# Bits [5:0] of every snapshot word are zero, so the slice drives them as constants and its view
# has no arc for them. Hold them at 0, so that the buffers' A_DIN[5:0] are constant endpoints.
set_case_analysis 0 [get_pins {u_slice*/snap_data[0] u_slice*/snap_data[1] u_slice*/snap_data[2] u_slice*/snap_data[3] u_slice*/snap_data[4] u_slice*/snap_data[5]}]

# RESET
# rst_n has the tester's own budget against the pad, 2 ns outside shift and a quarter period in it.
set_input_delay -clock core_clk -max [expr {$shift ? 10.0 : 2.0}] [get_ports rst_n]
set_input_delay -clock core_clk -min 0.0 [get_ports rst_n]

# rst_n is asynchronous to every clock. Outside shift, bound its wire to each domain's reset
# synchronizer, with no removal check there. The tester holds rst_n high while it shifts, so in
# shift it is a constant. The flow, with the scan controls free, would otherwise time its
# removal through the synchronizers' scan bypass against the whole tree's insertion and fill the
# reset tree with hold buffers, so there its hold paths are cut as in both sign-off modes.
set link_clocks [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
if {$shift} {
  set_case_analysis 1 [get_ports rst_n]
} elseif {$mode ne "func"} {
  set_false_path -hold -from [get_ports rst_n]
}
if {!$shift} {
  set core_reset_sync [get_pins {u_reset_sync.*/RESET_B}]
  set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
  set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync
  set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_n] -to $link_clocks
  set_false_path -hold -from [get_ports rst_n] -to $link_clocks
}

# SCAN PORTS
# In func scan_out is held low behind scan_mode, and the other scan pins are held by case
# analysis, so they have no functional budget. Shift gives a quarter period on each side.
if {$mode ne "func"} {
  set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
  set_input_delay -clock core_clk -max 10.0 $scan_inputs
  set_input_delay -clock core_clk -min 0.0 $scan_inputs
  set_output_delay -clock core_clk -max 10.0 [get_ports {scan_out[*]}]
  set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]
}

# SCAN PATHS BETWEEN CLOCKS
# Each chain leaves receiver k's rx_clk flops through a lockup latch to core_clk flops, and
# chain 3 enters receiver 3 from the falling-edge tx_clk flop. These paths end only at scan
# inputs, which are used in shift alone, where every clock comes in phase from its pad at 25 MHz.
# In the other modes the clocks are unrelated, so the wires are bounded like any crossing, with
# no hold check. The cells exist from scan stitching on.
if {!$shift} {
  set lockups [get_cells -quiet {u_link*.scan_lockup}]
  if {[llength $lockups]} {
    set tx_clock_flop [get_cells {u_host.tx_clk*_DFF_N_*}]
    set_max_delay 7.0 -ignore_clock_latency -from $lockups
    set_false_path -hold -from $lockups
    set_max_delay 7.0 -ignore_clock_latency -from $tx_clock_flop -to [get_clocks rx_clk3]
    set_false_path -hold -from $tx_clock_flop -to [get_clocks rx_clk3]
  }
}

# CROSSINGS
foreach k $links {
  # Every signal between the link's two clocks passes a two-flop synchronizer (FIFO pointers,
  # link enable and reset handshake, aligned flag, activity toggle). Bound the wire to the first
  # stage to one core period, so that a Gray code arrives whole, with no hold check.
  set first_stages [get_pins "u_link$k.*u_sync_*.meta*/D"]
  set_max_delay 7.0 -ignore_clock_latency -from [get_clocks rx_clk$k] -to $first_stages
  set_false_path -hold -from [get_clocks rx_clk$k] -to $first_stages
  set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
  set_false_path -hold -from [get_clocks core_clk] -to $first_stages

  # FIFO storage is read in core_clk only behind the synchronized write pointer, so each entry
  # has been stable for two core cycles. Bound the read path to one core period, with no hold check.
  set storage [get_cells "u_link$k.u_fifo.storage*"]
  set_max_delay 7.0 -ignore_clock_latency -from $storage -to [get_clocks core_clk]
  set_false_path -hold -from $storage -to [get_clocks core_clk]
}

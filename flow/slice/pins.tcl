set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] { get_name $port }]
}

proc span {side low high} {
  return [format "%s:%.2f-%.2f" $side $low $high]
}

# PIN SIDES
# The slice is placed four times in one orientation, so one set of sides must serve all four.
# Inputs enter on the west edge, which faces the receivers of links 0 and 1 and the channel that
# brings links 2 and 3 down from the north strip. Snapshot and status outputs leave on the east
# edge toward the snapshot buffers in the south-east. The macros are flush with the north and
# south edges, so those edges are free only beside the macro ends, where the scan pins go.

# EVENT PORT
set_io_pin_constraint -group -order -region [span left [expr {0.55 * $height}] [expr {0.90 * $height}]] \
  -pin_names [port_names {evt_valid evt_ready evt_marker evt_bad evt_pixel[*] evt_ts[*] evt_shot[*]}]

# CONFIGURATION AND SNAPSHOT REQUEST
set_io_pin_constraint -group -order -region [span left [expr {0.15 * $height}] [expr {0.45 * $height}]] \
  -pin_names [port_names {cfg_valid cfg_addr[*] cfg_data[*] snap_take}]

# CLOCK AND RESET
# The middle of the south edge lies under bank 1, so clock and reset enter mid-way up the east edge.
set_io_pin_constraint -group -order -region [span right [expr {0.49 * $height}] [expr {0.51 * $height}]] \
  -pin_names {core_clk rst_n}

# SNAPSHOT AND STATUS
set_io_pin_constraint -group -order -region [span right [expr {0.10 * $height}] [expr {0.45 * $height}]] \
  -pin_names [port_names {snap_valid snap_addr[*] snap_data[*]}]
set_io_pin_constraint -group -order -region [span right [expr {0.55 * $height}] [expr {0.75 * $height}]] \
  -pin_names [port_names {sts_*}]

# SCAN
set_io_pin_constraint -group -order -region [span bottom [expr {$width - 60.0}] [expr {$width - 20.0}]] \
  -pin_names {scan_in scan_en scan_mode scan_out}

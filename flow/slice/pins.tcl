set die [[ord::get_db_block] getDieArea]
set height [ord::dbu_to_microns [$die dy]]

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] { get_name $port }]
}

proc span {side low high} {
  return [format "%s:%.2f-%.2f" $side $low $high]
}

# PIN SIDES
# The four slices stand R0, MX, R180 and MY in the chip, so that the west edge of every copy faces
# its own outer strip. Every signal pin is on that edge, on Metal3 (IO_PLACER_H). Only the clock
# and reset enter from the east edge, which faces the channel between the slices.

# SNAPSHOT AND STATUS
set_io_pin_constraint -group -order -region [span left [expr {0.05 * $height}] [expr {0.36 * $height}]] \
  -pin_names [port_names {snap_take snap_valid snap_addr[*] snap_data[*] sts_*}]

# EVENT PORT
set_io_pin_constraint -group -order -region [span left [expr {0.40 * $height}] [expr {0.58 * $height}]] \
  -pin_names [port_names {evt_valid evt_ready evt_marker evt_bad evt_pixel[*] evt_ts[*] evt_shot[*]}]

# CONFIGURATION AND SCAN
# Above the track macro, so that these nets stay out of the west channel beside it
set_io_pin_constraint -group -order -region [span left [expr {0.74 * $height}] [expr {0.86 * $height}]] \
  -pin_names [port_names {cfg_valid cfg_addr[*] cfg_data[*] scan_in scan_en scan_mode scan_out}]

# CLOCK AND RESET
set_io_pin_constraint -group -order -region [span right [expr {0.495 * $height}] [expr {0.505 * $height}]] \
  -pin_names {core_clk rst_n}

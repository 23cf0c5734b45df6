# PAD RING
# Pads are found through the port that each one serves, so instance names in the RTL can change.
# A location is the pad's lower or left edge along its row, in um from the die's lower left corner.

global pad_width supply_gap row_start row_end
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
set pad_width 80.0
set supply_gap 5.0                                ;# filler beside every supply pad

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

proc pad_of_port {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
  }
  error "no pad on port $port"
}

proc supply_pads {edge kind} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_IOPad$kind" && [regexp "_${edge}\[0-9\]+\$" [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Core supply pads of an edge in pairs, ground first: {{vss0 vdd0} {vss1 vdd1} ...}
proc core_pairs {edge} {
  set pairs {}
  foreach ground [supply_pads $edge Vss] power [supply_pads $edge Vdd] {
    lappend pairs [concat $ground $power]
  }
  return $pairs
}

proc io_supplies {edge} {
  return [concat [supply_pads $edge IOVss] [supply_pads $edge IOVdd]]
}

proc run_length {pads} {
  set length 0.0
  foreach name $pads {
    set supply [regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} [[[[ord::get_db_block] findInst $name] getMaster] getName]]
    set length [expr {$length + $::pad_width + ($supply ? 2 * $::supply_gap : 0.0)}]
  }
  return $length
}

# Places a run of pads from start upwards (west, east) or rightwards (north, south).
# Supply pads keep a filler on each side, since some of them break the kit's rules where they abut a pad.
proc place_run {row start pads} {
  set location $start
  foreach name $pads {
    set supply [regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} [[[[ord::get_db_block] findInst $name] getMaster] getName]]
    if {$supply} {
      set location [expr {$location + $::supply_gap}]
    }
    place_pad -row $row -location $location $name
    set location [expr {$location + $::pad_width + ($supply ? $::supply_gap : 0.0)}]
  }
  return $location
}

proc link_pads {k} {
  set pads {}
  foreach bit {0 1 2 3} {
    lappend pads [pad_of_port "rx_data$k\[$bit\]"]
  }
  lappend pads [pad_of_port rx_clk$k]
  foreach bit {4 5 6 7} {
    lappend pads [pad_of_port "rx_data$k\[$bit\]"]
  }
  return $pads
}

set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_start [expr {$io_offset + $::env(IO_LENGTH)}]
set row_end_x [expr {$die_width - $row_start}]
set row_end_y [expr {$die_height - $row_start}]

# Core supply pairs stand at both ends of every edge, I/O supply pads between the signal groups.
proc place_ends {row edge} {
  set pairs [core_pairs $edge]
  place_run $row [expr {$::row_start + 20.0}] [lindex $pairs 0]
  set last [concat {*}[lrange $pairs 1 end]]
  place_run $row [expr {$::row_end($row) - 20.0 - [run_length $last]}] $last
}
set row_end(IO_WEST) $row_end_y
set row_end(IO_EAST) $row_end_y
set row_end(IO_NORTH) $row_end_x
set row_end(IO_SOUTH) $row_end_x

# WEST EDGE, south to north
# Each link's nine pads are centred on its slice row: link 0 on slice 0, link 1 on slice 1.
set link_length [expr {9 * $pad_width}]
set slice [[ord::get_db] findMaster trk_slice]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
set centre0 [expr {$core_bottom + $::env(CHIP_SOUTH_STRIP) + $slice_height / 2.0}]
set centre1 [expr {$centre0 + $slice_height + $::env(CHIP_CHANNEL_Y)}]
place_ends IO_WEST w
place_run IO_WEST [expr {$centre0 - $link_length / 2.0}] [link_pads 0]
place_run IO_WEST [expr {($centre0 + $centre1 - [run_length [io_supplies w]]) / 2.0}] [io_supplies w]
place_run IO_WEST [expr {$centre1 - $link_length / 2.0}] [link_pads 1]

# NORTH EDGE, west to east
# Link 3 is centred on slice 2 as far as the corner allows, and link 2 follows to its west.
set centre3 [expr {$core_right - $::env(CHIP_EAST_STRIP) - $slice_width / 2.0}]
set end_pairs [concat {*}[lrange [core_pairs n] 1 end]]
set link3_start [expr {min($centre3 - $link_length / 2.0, $row_end_x - 30.0 - [run_length $end_pairs] - $link_length)}]
set io_start [expr {$link3_start - 10.0 - [run_length [io_supplies n]]}]
place_ends IO_NORTH n
place_run IO_NORTH [expr {$io_start - 10.0 - $link_length}] [link_pads 2]
place_run IO_NORTH $io_start [io_supplies n]
place_run IO_NORTH $link3_start [link_pads 3]

# EAST EDGE, south to north
# The host link is centred on the channel between the slice rows, halfway between the buffers.
set host_pads {}
foreach bit {0 1 2 3} {
  lappend host_pads [pad_of_port "tx_data\[$bit\]"]
}
lappend host_pads [pad_of_port tx_clk]
foreach bit {4 5 6 7} {
  lappend host_pads [pad_of_port "tx_data\[$bit\]"]
}
place_ends IO_EAST e
set host_centre [expr {$centre0 + $slice_height / 2.0 + $::env(CHIP_CHANNEL_Y) / 2.0}]
set next [place_run IO_EAST [expr {$host_centre - [run_length $host_pads] / 2.0}] $host_pads]
place_run IO_EAST [expr {$next + 10.0}] [io_supplies e]

# SOUTH EDGE, west to east
# core_clk sits under the channel between the slice columns, which carries its trunk.
set scan_inputs {}
set scan_outputs {}
foreach bit {0 1 2 3} {
  lappend scan_inputs [pad_of_port "scan_in\[$bit\]"]
  lappend scan_outputs [pad_of_port "scan_out\[$bit\]"]
}
set middle [expr {$core_left + $::env(CHIP_WEST_STRIP) + $slice_width + $::env(CHIP_CHANNEL_X) / 2.0}]
set west_group [concat $scan_inputs [list [pad_of_port scan_en] [pad_of_port scan_mode] [pad_of_port rst_n]] [supply_pads s IOVss]]
set east_group [concat [supply_pads s IOVdd] $scan_outputs]
place_ends IO_SOUTH s
place_run IO_SOUTH [expr {$middle - $pad_width / 2.0 - [run_length $west_group]}] $west_group
place_run IO_SOUTH [expr {$middle - $pad_width / 2.0}] [list [pad_of_port core_clk]]
place_run IO_SOUTH [expr {$middle + $pad_width / 2.0}] $east_group

# CORNERS AND FILLERS
place_corners sg13g2_Corner
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment
set pads {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pads -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
remove_io_rows

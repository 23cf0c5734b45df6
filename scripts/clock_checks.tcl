set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

proc only {ends what} {
  if {[llength $ends] != 1} {
    error "$what reaches [llength $ends] endpoints"
  }
  lindex $ends 0
}

# RECEIVE LANES
# Offset is the capture clock's insertion less the data pin's delay to D, both from their pins,
# as the setup check sees them (clock early, data late).
if {$::env(CLOCK_LANES)} {
  foreach link $::env(CLOCK_LINKS) {
    for {set bit 0} {$bit < 8} {incr bit} {
      set port [get_ports "rx_data$link\[$bit\]"]
      set setup [only [find_timing_paths -from $port -path_delay max -endpoint_path_count 1 -group_path_count 8] \
                   rx_data$link\[$bit\]]
      set points [get_property $setup points]
      set data [expr {[$setup data_arrival_time] - [[lindex $points 0] arrival]}]
      set offset [expr {[$setup target_clk_delay] - $data}]
      set setup_slack [$setup slack]
      set capture [get_full_name [get_property $setup endpoint]]
      set hold [only [find_timing_paths -from $port -path_delay min -endpoint_path_count 1 -group_path_count 8] \
                  rx_data$link\[$bit\]]
      emit lane rx_data$link\[$bit\] [ns $setup_slack] [ns [$hold slack]] [ns $offset] $capture
    }
  }

  # TRANSMIT LANES
  # Offset is the data arrival at its pad less the arrival at the tx_clk pad of the rise before
  # the capturing one, as the setup check sees them (data late, clock early).
  for {set bit 0} {$bit < 8} {incr bit} {
    set port [get_ports "tx_data\[$bit\]"]
    set setup [only [find_timing_paths -to $port -path_delay max -group_path_count 8] tx_data\[$bit\]]
    set clock [$setup target_clk]
    set edge [expr {[[$setup target_clk_edge] time] + [$setup target_clk_delay] - [$clock period]}]
    set offset [expr {[$setup data_arrival_time] - $edge}]
    set setup_slack [$setup slack]
    set hold [only [find_timing_paths -to $port -path_delay min -group_path_count 8] tx_data\[$bit\]]
    emit lane tx_data\[$bit\] [ns $setup_slack] [ns [$hold slack]] [ns $offset] [get_full_name $port]
  }
}

# REGISTER CLOCK PINS
# Insertion at the edge that triggers each flop or memory is the late arrival less the time of
# the clock's edge, given with the slew of that transition. A clock that arrives ideal is flagged.
# The path iterators read arrivals that only a timing update fills in.
sta::find_timing

foreach pin [all_registers -edge_triggered -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  set name [get_full_name $pin]
  if {$active eq ""} {
    emit clock_pin - $name [get_property [get_cells -of_objects $pin] ref_name] - - -
    continue
  }
  set latest {}
  set paths [$vertex path_iterator $active max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark state]} {
      continue
    }
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
    if {![dict exists $latest $clock] || $time > [lindex [dict get $latest $clock] 0]} {
      dict set latest $clock [list $time $state]
    }
  }
  $paths finish
  set slew [get_property $pin slew_max_$active]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  dict for {clock found} $latest {
    emit clock_pin $clock $name $cell [ns [lindex $found 0]] [lindex $found 1] $slew
  }
}

emit end $::env(SIGNOFF_MODE) $::env(FLAT_CORNER)

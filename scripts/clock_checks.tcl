set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# A lane must time exactly one path each way. Any other count is reported and the lane skipped.
# A new search frees the path ends of the last one, so each is read out before the next search.
proc only {ends what side} {
  if {[llength $ends] != 1} {
    emit lane_fault $what $side [llength $ends]
    return ""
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
      set lane rx_data$link\[$bit\]
      set setup [only [find_timing_paths -from $port -path_delay max -endpoint_path_count 1 -group_path_count 8] \
                   $lane setup]
      if {$setup eq ""} {
        continue
      }
      set points [get_property $setup points]
      set data [expr {[$setup data_arrival_time] - [[lindex $points 0] arrival]}]
      set offset [expr {[$setup target_clk_delay] - $data}]
      set setup_slack [$setup slack]
      set capture [get_full_name [get_property $setup endpoint]]
      set hold [only [find_timing_paths -from $port -path_delay min -endpoint_path_count 1 -group_path_count 8] \
                  $lane hold]
      if {$hold ne ""} {
        emit lane $lane [ns $setup_slack] [ns [$hold slack]] [ns $offset] $capture
      }
    }
  }

  # TRANSMIT LANES
  # Offset is the data arrival at its pad less the arrival at the tx_clk pad of the rise before
  # the capturing one, as the setup check sees them (data late, clock early).
  for {set bit 0} {$bit < 8} {incr bit} {
    set port [get_ports "tx_data\[$bit\]"]
    set lane tx_data\[$bit\]
    set setup [only [find_timing_paths -to $port -path_delay max -group_path_count 8] $lane setup]
    if {$setup eq ""} {
      continue
    }
    set clock [$setup target_clk]
    set edge [expr {[[$setup target_clk_edge] time] + [$setup target_clk_delay] - [$clock period]}]
    set offset [expr {[$setup data_arrival_time] - $edge}]
    set setup_slack [$setup slack]
    set hold [only [find_timing_paths -to $port -path_delay min -group_path_count 8] $lane hold]
    if {$hold ne ""} {
      emit lane $lane [ns $setup_slack] [ns [$hold slack]] [ns $offset] [get_full_name $port]
    }
  }
}

# ARRIVALS AT CLOCK PINS
# Insertion is the late arrival less the time of the clock's edge, for each clock and source edge
# (^ or v) that reaches the pin. The path iterators read arrivals that only a timing update fills in.
sta::find_timing

proc latest_arrivals {pin transitions} {
  set vertex [lindex [$pin vertices] 0]
  set latest {}
  foreach transition $transitions {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark state]} {
        continue
      }
      set edge [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      set time [expr {[$path arrival] - $edge}]
      set key [list $clock $mark]
      if {![dict exists $latest $key] || $time > [lindex [dict get $latest $key] 0]} {
        dict set latest $key [list $time $state]
      }
    }
    $paths finish
  }
  return $latest
}

# REGISTER AND MEMORY CLOCK PINS
# Each pin is timed at the transition that triggers it, given with its slew there.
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
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$active eq ""} {
    emit clock_pin - - $name $cell - - -
    continue
  }
  set slew [get_property $pin slew_max_$active]
  set latest [latest_arrivals $pin $active]
  if {[dict size $latest] == 0} {
    emit clock_pin none - $name $cell - - $slew
  }
  dict for {key found} $latest {
    emit clock_pin {*}$key $name $cell [ns [lindex $found 0]] [lindex $found 1] $slew
  }
}

# SLICE CLOCK PINS
# The timer keeps no arrival on a hierarchical pin, so a slice's clock pin is timed at the cell
# inputs that it drives inside the slice. An input is a clock pin when clock arrivals reach those.
foreach slice $slices {
  foreach pin [get_pins $slice/* -filter "direction == input"] {
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set load [$connected next]
      set name [get_full_name $load]
      if {[$load is_hierarchical] || ![$load is_load] || [string first $slice/ $name] != 0} {
        continue
      }
      dict for {key found} [latest_arrivals $load {rise fall}] {
        emit slice_clock $slice [get_full_name $pin] $name {*}$key [ns [lindex $found 0]]
      }
    }
    $connected finish
  }
}

# GENERATED CLOCK SOURCES
# A register that a generated clock comes from starts that clock's tree. It is found from the
# clock's source pin backwards, so the divider is named by the SDC alone.
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port]} {
      emit generated [get_name $clock] [get_full_name $source] port -
      continue
    }
    set registers 0
    foreach start [get_fanin -to $source -flat -startpoints_only] {
      if {[get_property $start is_register_clock]} {
        emit generated [get_name $clock] [get_full_name $source] inner [get_full_name $start]
        incr registers
      }
    }
    if {$registers == 0} {
      emit generated [get_name $clock] [get_full_name $source] inner -
    }
  }
}

emit end $::env(SIGNOFF_MODE) $::env(FLAT_CORNER)

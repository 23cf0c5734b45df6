# FLAT DESIGN
# The chip netlist instantiates trk_slice four times. Reading the slice's own gate netlist
# after it makes every slice a hierarchical instance, so paths run through the slice boundary.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_CHIP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design trk_chip

proc emit {args} {
  puts "@[join $args \t]"
}

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

# Slices are found by their module, wherever the floorplan puts them.
set slices {}
foreach cell [get_cells * -filter "ref_name == $::env(FLAT_SLICE_MODULE)"] {
  set slice [get_full_name $cell]
  lappend slices $slice
  emit slice $slice [get_property $cell ref_name] [get_property $cell is_hierarchical] [llength [get_cells $slice/*]]
}

# PARASITICS
read_spef $::env(FLAT_CHIP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built $::env(FLAT_CLOCK_TREE_BUILT)
read_sdc $::env(FLAT_SDC)

# A driver without parasitics is listed with the loads on its net and whether the net reaches
# a chip port. Dummy clock loads and slice outputs that the chip leaves open drive nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    emit annotation [string map {" " _} $kind] $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    if {[string first / $name] < 0} {
      emit unannotated $name 0 1
      continue
    }
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set loads 0
    set port 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      incr loads [expr {$other ne $pin && [$other is_load] && ![$other is_hierarchical]}]
      incr port [$other is_top_level_port]
    }
    $connected finish
    emit unannotated $name $loads [expr {$port > 0}]
  } elseif {[string trim $line] ne ""} {
    emit annotation_text $line
  }
}

# The clock checks read the same design and stop here.
if {[info exists ::flat_load_only]} {
  return
}

# PATH REPORTS
proc clock_name {end side} {
  set clock [get_property $end [expr {$side eq "start" ? "startpoint_clock" : "endpoint_clock"}]]
  expr {$clock eq "" ? "-" : [get_name $clock]}
}

proc kind {end} {
  set role [string map {" " _} [$end check_role]]
  expr {[$end is_path_delay] ? "$role/max_delay" : $role}
}

proc describe {end} {
  list [ns [$end slack]] [kind $end] [clock_name $end start] [clock_name $end end] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

proc worst {ends} {
  set found ""
  foreach end $ends {
    if {$found eq "" || [$end slack] < [$found slack]} {
      set found $end
    }
  }
  return $found
}

# Violating endpoints, each once at its worst slack
proc violations {side args} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                 -unique_paths_to_endpoint -slack_max 0.0 {*}$args] {
    if {[$end slack] >= 0} {
      continue
    }
    set key [list [get_full_name [get_property $end endpoint]] [clock_name $end end]]
    if {![dict exists $found $key] || [$end slack] < [dict get $found $key]} {
      dict set found $key [$end slack]
    }
  }
  return $found
}

set report $::env(FLAT_REPORT)
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
file delete $report

# CLOCK GROUPS
foreach side {max min} {
  set failing [violations $side]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set end [worst [find_timing_paths -to $clock -path_delay $side -group_path_count 1]]
    set tns 0.0
    set count 0
    dict for {key slack} $failing {
      if {[lindex $key 1] eq $name} {
        set tns [expr {$tns + $slack}]
        incr count
      }
    }
    if {$end eq ""} {
      emit group $side $name none 0.0 0
    } else {
      emit group $side $name [ns [$end slack]] [ns $tns] $count
    }
  }
}

# WORST PATHS
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count $::env(FLAT_PATHS) -endpoint_path_count 1 \
              -unique_paths_to_endpoint -sort_by_slack]
  set rank 0
  foreach end [lrange $ends 0 [expr {$::env(FLAT_PATHS) - 1}]] {
    emit path $side [incr rank] {*}[describe $end]
  }
  report_checks -path_delay $side -group_path_count 3 -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 >> $report
}

# SLICE BOUNDARY
foreach slice $slices {
  foreach direction {input output} {
    set pins [get_pins $slice/* -filter "direction == $direction"]
    foreach side {max min} {
      set end [worst [find_timing_paths -through $pins -path_delay $side -group_path_count 1]]
      if {$end eq ""} {
        emit boundary $side $slice $direction [llength $pins] 0 none - - - - -
        continue
      }
      # A new search frees the path ends of the last one, so the worst is written out first. It
      # takes the format of the last report_checks.
      set worst_path [describe $end]
      sta::redirect_file_append_begin $report
      sta::report_path_end $end
      sta::redirect_file_end
      set count [dict size [violations $side -through $pins]]
      emit boundary $side $slice $direction [llength $pins] $count {*}$worst_path
    }
  }
}

emit end $mode $corner

# NETS AROUND THE ARRAY
# The repairs on the tree add nets whose sinks lie across the array from their driver. They are
# split at the corners again, those from one side to the other taken around a corner
# (ring_sides.tcl), sinks behind a buffer chain that doubles back are taken from the chain's
# nearest buffer (buffer_detours.tcl), and the new buffers legalized, before the route.
source [file join [file dirname [info script]] ring_buffers.tcl]
source [file join [file dirname [info script]] ring_sides.tcl]
source [file join [file dirname [info script]] buffer_detours.tcl]
source [file join [file dirname [info script]] array_keepout.tcl]
source [file join [file dirname [info script]] reset_feed.tcl]
detailed_placement

# The repair after the global route buffers long nets over the slice array too, where no row is,
# and the legalizer stopped on such a buffer (DPL-0036). Every later legalization in this session
# first moves those cells beside the array.
rename ::detailed_placement ::detailed_placement_in_rows
proc ::detailed_placement {args} {
  keep_out_of_array
  ::detailed_placement_in_rows {*}$args
}

# After a repair stops, the cells over the array are moved beside it and legalized. The global
# route follows moved cells only inside an incremental session: a move outside one leaves the
# cell's nets on their old routes, whose guides the detailed router then finds away from the pin
# (DRT-0222). The moves are made inside such a session, so that the nets of every cell that moved
# are routed anew.
proc move_beside_array_rerouted {} {
  set routed [grt::have_routes]
  if {$routed} {
    global_route -start_incremental
  }
  keep_out_of_array
  ::detailed_placement_in_rows
  if {$routed} {
    global_route -end_incremental
  }
}

# The repair also legalizes each buffer it adds, inside repair_timing, where the wrapper above
# does not reach. On a net whose pins lie on two adjacent sides of the array it strung buffers
# across the slices, and that legalization stopped the repair on them (DPL-0036). The repair's
# changes until then are kept: the cells over the array are moved beside it and legalized, and
# the stage goes on to its route and its judge.
rename ::repair_timing ::repair_timing_plain
proc ::repair_timing {args} {
  if {[catch {uplevel 1 [list ::repair_timing_plain {*}$args]} message]} {
    if {![string match *DPL-0036* $message]} {
      error $message
    }
    utl::warn FLW 956 "repair_timing stopped on a buffer over the slice array ($message);\
      its changes are kept and the cells over the array are moved beside it"
    move_beside_array_rerouted
  }
}

# The slew and capacitance repair legalizes its buffers as it goes, and it stopped the same way on
# two wire buffers over the slices (DPL-0036), with half the nets still to repair. The cells over
# the array are then moved beside it and the repair runs again on what is left. On the signed-off
# slice's views three rounds stopped after 6,000, 12,000 and 22,000 of 27,307 nets, each on new
# wire buffers, so the repair runs eight rounds at most.
rename ::repair_design ::repair_design_plain
proc ::repair_design {args} {
  for {set round 1} {1} {incr round} {
    if {![catch {uplevel 1 [list ::repair_design_plain {*}$args]} message]} {
      return
    }
    if {![string match *DPL-0036* $message] || $round == 8} {
      error $message
    }
    utl::warn FLW 964 "repair_design stopped on a buffer over the slice array ($message);\
      the cells over the array are moved beside it and the repair runs again"
    move_beside_array_rerouted
  }
}

# The repair after the global route meets the slew and capacitance limits with 30% to spare. At
# no margin, sign-off read 11 slew and 7 capacitance misses at slow on the detailed route, on nets
# that this repair had estimated just under their limits and that extraction put 9 to 36% higher
# (the estimates leave out the route's detours and about 16 fF of vias and pin access a net), and
# three snapshot buffer inputs over their slew limit at typical and fast.
set ::env(CAP_MARGIN) 30
set ::env(SLEW_MARGIN) 30

# ANTENNAS
# On the margins route the repair in this session left no antenna violation on its estimates, and
# the detailed route then had 134, whose repairs took three rounds of the detailed router (1 h 37
# min after its first 2 h). The repair here keeps 20% below each ratio.
rename ::repair_antennas ::repair_antennas_plain
proc ::repair_antennas {args} {
  ::repair_antennas_plain {*}$args -ratio_margin 20
}

source [file join [file dirname [info script]] route_resources.tcl]

# PIN ACCESS ON ONE THREAD
# On several threads the global route's pin access stores its access patterns in the order the
# threads finish. Four routes of one slice database on six threads wrote four different .odb
# files, equal in every placement, wire, guide and preferred access point, and two routes on one
# thread wrote the same file. The stage runs on one thread, so that two builds write the same
# database. The detailed route computes its own pin access on its own threads.
set_thread_count 1

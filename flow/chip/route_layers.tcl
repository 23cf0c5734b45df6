# NETS AROUND THE ARRAY
# The repairs on the tree add nets whose sinks lie across the array from their driver. They are
# split at the corners again, and the new buffers legalized, before the route.
source [file join [file dirname [info script]] ring_buffers.tcl]
source [file join [file dirname [info script]] array_keepout.tcl]
detailed_placement

# The repair after the global route buffers long nets over the slice array too, where no row is,
# and the legalizer stopped on such a buffer (DPL-0036). Every later legalization in this session
# first moves those cells beside the array.
rename ::detailed_placement ::detailed_placement_in_rows
proc ::detailed_placement {args} {
  keep_out_of_array
  ::detailed_placement_in_rows {*}$args
}

source [file join [file dirname [info script]] route_resources.tcl]

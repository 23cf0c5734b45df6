# WIRE ESTIMATES BY CORNER
# Sign-off extracts with the kit's nominal rules and scales every capacitance by 1.12 at slow and
# 0.88 at fast. The platform's values are nominal too, but on this die's strip nets its Metal4
# value is 18% under the extracted one and its Metal5 value about half of it, so long nets were
# estimated at up to 60% under sign-off's load and the repairs left them on size-1 drivers. The
# two layers are raised by the ratios measured on the repaired route, and every value then takes
# the corner's scale.
set ::chip_cap_scale {slow 1.12 typ 1.0 fast 0.88}
set ::chip_layer_cap {Metal4 1.18 Metal5 1.87}

rename set_layer_rc platform_set_layer_rc
rename set_wire_rc platform_set_wire_rc
proc chip_scaled_rc {command arguments} {
  set scale [dict get $::chip_cap_scale $::chip_rc_corner]
  set layer [lsearch -exact $arguments -layer]
  if {$layer >= 0 && [dict exists $::chip_layer_cap [lindex $arguments $layer+1]]} {
    set scale [expr {$scale * [dict get $::chip_layer_cap [lindex $arguments $layer+1]]}]
  }
  set index [lsearch -exact $arguments -capacitance]
  if {$index >= 0} {
    lset arguments $index+1 [expr {[lindex $arguments $index+1] * $scale}]
  }
  $command {*}$arguments {*}$::chip_rc_corner_args
}
proc set_layer_rc {args} { chip_scaled_rc platform_set_layer_rc $args }
proc set_wire_rc {args} { chip_scaled_rc platform_set_wire_rc $args }

# A session with one corner loaded names it in CHIP_CORNER, and its values go without -corner.
if {[info exists ::env(CHIP_CORNER)]} {
  set ::chip_rc_corner $::env(CHIP_CORNER)
  set ::chip_rc_corner_args {}
  source $::env(PLATFORM_DIR)/setRC.tcl
} else {
  foreach ::chip_rc_corner $::env(CORNERS) {
    set ::chip_rc_corner_args [list -corner $::chip_rc_corner]
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
}

rename set_layer_rc ""
rename set_wire_rc ""
rename platform_set_layer_rc set_layer_rc
rename platform_set_wire_rc set_wire_rc

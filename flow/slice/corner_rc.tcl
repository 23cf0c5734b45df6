# CORNER CAPACITANCE
# Sign-off extracts with the kit's nominal rules and then scales every capacitance by 1.12 at the
# slow corner and 0.88 at the fast one. The platform's wire values are nominal, so they are set
# once for each corner at that scale, and the repairs see the loads that sign-off will time.
set ::slice_cap_scale {slow 1.12 typ 1.0 fast 0.88}

rename set_layer_rc platform_set_layer_rc
rename set_wire_rc platform_set_wire_rc
proc scaled_rc {command arguments} {
  set index [lsearch -exact $arguments -capacitance]
  if {$index >= 0} {
    set value [lindex $arguments [expr {$index + 1}]]
    lset arguments [expr {$index + 1}] [expr {$value * $::slice_rc_scale}]
  }
  $command {*}$arguments -corner $::slice_rc_corner
}
proc set_layer_rc {args} { scaled_rc platform_set_layer_rc $args }
proc set_wire_rc {args} { scaled_rc platform_set_wire_rc $args }

foreach ::slice_rc_corner $::env(CORNERS) {
  set ::slice_rc_scale [dict get $::slice_cap_scale $::slice_rc_corner]
  source $::env(PLATFORM_DIR)/setRC.tcl
}

rename set_layer_rc ""
rename set_wire_rc ""
rename platform_set_layer_rc set_layer_rc
rename platform_set_wire_rc set_wire_rc

# EXTRACTED PARASITICS
# One nominal SPEF serves every corner, read as a copy whose capacitance unit carries the
# corner's scale, as sign-off writes its own.
proc read_corner_spef {spef} {
  foreach corner $::env(CORNERS) {
    set scaled [file rootname $spef]_$corner.spef
    set scale [dict get $::slice_cap_scale $corner]
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $scaled
    if {[catch {exec grep -q "^\\*C_UNIT $scale PF\$" $scaled}]} {
      utl::error FLW 940 "$spef has no capacitance unit of 1 PF to scale"
    }
    read_spef -corner $corner $scaled
  }
}

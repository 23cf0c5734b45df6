# ROUTER REPORTS
# Sourced before the detailed route (PRE_DETAIL_ROUTE_TCL). The flow's antenna rounds call the
# router again with the same marker report, whose per-iteration files (-drc_report_iter_step)
# would then overwrite the first route's. Each later call writes its reports under a name of its
# own (5_route_drc_antenna1.rpt and so on), and its final report, where the router writes one,
# is copied to the flow's name, so that the flow reads the last call's markers as before. The
# router's other options are passed on unchanged.
if {[info commands ::chip_detailed_route] eq ""} {
  rename ::detailed_route ::chip_detailed_route
  set ::chip_route_calls 0
  proc ::detailed_route {args} {
    incr ::chip_route_calls
    set index [lsearch -exact $args -output_drc]
    if {$index < 0 || $::chip_route_calls == 1} {
      return [uplevel 1 [list ::chip_detailed_route {*}$args]]
    }
    set final [lindex $args [expr {$index + 1}]]
    set own "[file rootname $final]_antenna[expr {$::chip_route_calls - 1}].rpt"
    lset args [expr {$index + 1}] $own
    set result [uplevel 1 [list ::chip_detailed_route {*}$args]]
    if {[file exists $own]} {
      file copy -force $own $final
    }
    return $result
  }
}

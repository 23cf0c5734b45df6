# BEFORE GLOBAL PLACEMENT
# The forwarded clock's net is kept as synthesized, and the array's turning areas are reserved.
source [file join [file dirname [info script]] forwarded_clock.tcl]
source [file join [file dirname [info script]] corner_reserve.tcl]
corner_reserve_create

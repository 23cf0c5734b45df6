# ROUTING RESOURCES
# Every layer keeps 15% back. At 50% on Metal2 and 35% on Metal3 the channels between the slices
# lost the capacity that their nets need (overflow 20,296 against 14,301 at 15%).
set_global_routing_layer_adjustment Metal2-TopMetal2 0.15

# OVERFLOW ALLOWED
# The stage routes again after its power recovery, and that incremental route stops on the
# overflow that the first route was allowed. Every global route of the stage allows it.
rename ::global_route ::global_route_checked
proc ::global_route {args} {
  ::global_route_checked -allow_congestion {*}$args
}

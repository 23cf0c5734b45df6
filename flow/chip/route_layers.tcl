# ROUTING RESOURCES
# Every layer keeps 15% back. At 50% on Metal2 and 35% on Metal3 the channels between the slices
# lost the capacity that their nets need (overflow 20,296 against 14,301 at 15%).
set_global_routing_layer_adjustment Metal2-TopMetal2 0.15

# ============================================================================
# fastroute.tcl
# Global routing layers and capacity
# ============================================================================

# Signals stay on Metal2 to Metal5; TopMetal1 and TopMetal2 carry only power.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The placer reads this capacity too, so it stays moderate here.
set_global_routing_layer_adjustment Metal2-Metal5 0.30

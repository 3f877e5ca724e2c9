# ============================================================================
# pre_grt.tcl
# Global routing capacity by layer
# ============================================================================

# Metal2 carries the pin access of every cell, so global routing leaves most
# of it to the detailed router. The upper layers keep nearly all their tracks.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

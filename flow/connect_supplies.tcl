# ============================================================================
# connect_supplies.tcl
# Supply pins of cells added by repair and legalization
# ============================================================================

global_connect

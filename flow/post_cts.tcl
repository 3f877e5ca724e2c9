# ============================================================================
# post_cts.tcl
# Constraints against the built tree, then timing repair
# ============================================================================

# Port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again here
# and the flow's own repair after the tree is skipped.
set ::clock_tree_built 1
source $::env(CRU_FLOW_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# ============================================================================
# post_global_place.tcl
# After global placement: spare cell groups, then the scan chains
# ============================================================================
source $::env(PROJECT_DIR)/flow/spare_cells.tcl
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl

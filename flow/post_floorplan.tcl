# ============================================================================
# post_floorplan.tcl
# After floorplanning: scan twins, then the revision field's tie pairs
# ============================================================================
source $::env(PROJECT_DIR)/flow/scan_replace.tcl
source $::env(PROJECT_DIR)/flow/revision_pairs.tcl

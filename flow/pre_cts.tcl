# ============================================================================
# pre_cts.tcl
# Release the placement regions ahead of the clock tree
# ============================================================================

# Tree and repair buffers join no region group, and the legalizer cannot put
# them inside a region, so the regions go once the cells are placed. Their
# members stay where placement put them, and check_floorplan.py holds the
# pin registers to their distance from the pin edge afterwards too.
foreach region [[ord::get_db_block] getRegions] {
    utl::info FLW 401 "releasing region [$region getName]"
    odb::dbRegion_destroy $region
}

# ============================================================================
# pre_cts.tcl
# Regions released and clock gates placed ahead of the tree
# ============================================================================

# Tree and repair buffers join no region group, and the legalizer cannot put
# them inside a region, so the regions go once the cells are placed. Their
# members stay where placement put them, and check_floorplan.py holds the
# pin registers to their distance from the pin edge afterwards too.
foreach region [[ord::get_db_block] getRegions] {
    utl::info FLW 401 "releasing region [$region getName]"
    odb::dbRegion_destroy $region
}

# ============================================================================
# Clock gates at the centre of their registers
# ============================================================================

# Each gate becomes the root of its own subtree, so it is moved to the mean
# position of the cells that it clocks and legalized there.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![string match "*slgcp*" [[$inst getMaster] getName]]} { continue }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} { continue }
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr sinks
    }
    if {$sinks == 0} { continue }
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$sum_x / $sinks - $width / 2}] [expr {$sum_y / $sinks - $height / 2}]
    $inst setPlacementStatus PLACED
    incr moved
}
utl::info FLW 402 "moved $moved clock gates to the centre of their sinks"
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

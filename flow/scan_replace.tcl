# ============================================================================
# scan_replace.tcl
# Swap every flip-flop for its muxed-D scan twin
# ============================================================================

# Runs ahead of the power grid, since scan_replace crashes on IHP once the
# grid exists. Instance names are kept, so the regions still find them.
scan_replace

# Count what is left
set block [ord::get_db_block]
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} continue
    if {[$master findMTerm SCD] ne "NULL"} {
        incr scan_flops
    } elseif {![string match sg13g2_slgcp* [$master getName]]} {
        lappend plain_flops "[$inst getName] ([$master getName])"
    }
}
utl::info FLW 201 "$scan_flops scan flip-flops"
foreach name $plain_flops {
    utl::warn FLW 202 "no scan twin for $name"
}

# ============================================================================
# revision_place.tcl
# After the power grid: fix the revision pairs in four rows
# ============================================================================

# Sixteen tiehi and tielo pairs, four to a row, each pair abutting, beside
# the register file's read path between the SPI slave and the register file.
namespace eval revision {
    variable origin   {1100.0 1985.0}   ;# um, south-west corner of the block
    variable per_row  4
    variable gap      1.92              ;# um between pairs in a row
}

proc revision::row_orient {block y x1 x2} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x1 && [$box xMax] >= $x2} { return [$row getOrient] }
    }
    utl::error FLW 414 "no row under [ord::dbu_to_microns $x1], [ord::dbu_to_microns $y] um"
}

proc revision::place_pairs {} {
    variable origin
    variable per_row
    variable gap
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set height [$site getHeight]

    # South-west corner on the site and row grid
    lassign $origin x0 y0
    set x0 [expr {[$core xMin] + ([ord::microns_to_dbu $x0] - [$core xMin]) / $site_width * $site_width}]
    set y0 [expr {[$core yMin] + ([ord::microns_to_dbu $y0] - [$core yMin]) / $height * $height}]

    for {set bit 0} {$bit < 16} {incr bit} {
        set hi [$block findInst "rev_pair_${bit}_hi"]
        set lo [$block findInst "rev_pair_${bit}_lo"]
        if {$hi eq "NULL" || $lo eq "NULL"} { utl::error FLW 415 "no revision pair for bit $bit" }
        set width [[$hi getMaster] getWidth]
        set step [expr {2 * $width + [ord::microns_to_dbu $gap]}]
        set x [expr {$x0 + ($bit % $per_row) * $step}]
        set y [expr {$y0 + ($bit / $per_row) * $height}]
        set orient [row_orient $block $y $x [expr {$x + 2 * $width}]]
        foreach cell [list $hi $lo] offset [list 0 $width] {
            $cell setOrient $orient
            $cell setLocation [expr {$x + $offset}] $y
            $cell setPlacementStatus FIRM
            foreach pin {VDD VSS} {
                if {[[$cell findITerm $pin] getNet] eq "NULL"} {
                    utl::error FLW 417 "[$cell getName]/$pin is on no supply net"
                }
            }
            $cell setDoNotTouch 1
        }
    }
    utl::info FLW 416 "16 revision pairs fixed and dont_touch from ([ord::dbu_to_microns $x0], [ord::dbu_to_microns $y0]) um"
}

revision::place_pairs

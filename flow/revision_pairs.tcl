# ============================================================================
# revision_pairs.tcl
# After floorplanning: a tiehi and tielo pair for each bit of the revision
# ============================================================================

# Each of the 16 revision nets loses the driver that synthesis gave it and is
# driven from one cell of an abutting tiehi and tielo pair. The other cell
# stays open, so that a metal revision flips the bit by moving the net to the
# other output on Metal1 and Metal2, with no change to the base layers. The
# floorplan step's dead-logic removal, buffer removal and tie-fanout repair
# are behind this point, and revision_place.tcl fixes the pairs in place and
# makes them dont_touch after the power grid (the macro placer stops on a
# fixed cell, and global_connect skips a dont_touch one).

namespace eval revision {}

proc revision::tie_value {net seen} {
    # The constant on a net: follow buffers back to a tie cell
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_tiehi"} { return 1 }
        if {$master eq "sg13g2_tielo"} { return 0 }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [llength $seen] > 8} break
        return [tie_value [$input getNet] [concat $seen [$net getName]]]
    }
    utl::error FLW 411 "no tie cell behind [$net getName]"
}

proc revision::make_pairs {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set hi_master [$db findMaster sg13g2_tiehi]
    set lo_master [$db findMaster sg13g2_tielo]

    for {set bit 0} {$bit < 16} {incr bit} {
        set net [$block findNet "u_core/u_regs/revision\\\[$bit\\\]"]
        if {$net eq "NULL"} { utl::error FLW 412 "no revision net for bit $bit" }
        set value [tie_value $net {}]
        $net setDoNotTouch 0

        # Remove the driver and what fed only it
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set feeds {}
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend feeds [$input getNet] }
            }
            $driver setDoNotTouch 0
            odb::dbInst_destroy $driver
            foreach feed $feeds {
                set loads 0
                foreach other [$feed getITerms] {
                    if {![$other isOutputSignal]} { incr loads }
                }
                if {$loads == 0} {
                    foreach other [$feed getITerms] {
                        set tie [$other getInst]
                        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
                    }
                    if {[llength [$feed getITerms]] == 0} { odb::dbNet_destroy $feed }
                }
            }
            break
        }

        # The pair, placed by revision_place.tcl
        set hi [odb::dbInst_create $block $hi_master "rev_pair_${bit}_hi"]
        set lo [odb::dbInst_create $block $lo_master "rev_pair_${bit}_lo"]
        if {$value} {
            [$hi findITerm L_HI] connect $net
        } else {
            [$lo findITerm L_LO] connect $net
        }
        $net setDoNotTouch 1
    }
    utl::info FLW 413 "16 revision pairs"
}

revision::make_pairs

# ============================================================================
# revision_hold.tcl
# Ahead of floorplanning: hold the revision field's 16 nets and their drivers
# ============================================================================

# The floorplan step removes dead logic and buffers and repairs tie fanout,
# which would fold the revision module's bits into ties at their loads.
# Marked dont_touch here, each bit keeps its own net and driver, and
# revision_pairs.tcl puts a tie pair in the driver's place afterwards.
set block [ord::get_db_block]
set held 0
for {set bit 0} {$bit < 16} {incr bit} {
    set net [$block findNet "u_core/u_regs/revision\\\[$bit\\\]"]
    if {$net eq "NULL"} { utl::error FLW 401 "no revision net for bit $bit" }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    if {[llength $drivers] != 1} {
        utl::error FLW 402 "revision bit $bit has [llength $drivers] drivers"
    }
    $net setDoNotTouch 1
    [lindex $drivers 0] setDoNotTouch 1
    incr held
}
utl::info FLW 403 "$held revision bits held through floorplanning"

# ============================================================================
# post_cts.tcl
# Constraints against the built tree, then timing repair
# ============================================================================

# ============================================================================
# Clock nets over the fanout limit
# ============================================================================

# On a small gated tree the builder drives every leaf buffer from the root,
# 16 of them on each NCO serializer tree, over the kit's limit of 8. The
# loads of such a net are split west to east into groups of at most eight,
# each behind a new buffer of the driver's own kind at the group's centre.
set block [ord::get_db_block]
set split_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm; continue }
        if {[string match "*antennanp*" [[[$iterm getInst] getMaster] getName]]} continue
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] <= 8} continue
    set master [[[$driver getInst] getMaster] getName]
    if {![string match "sg13g2_buf_*" $master]} { set master sg13g2_buf_8 }
    set placed {}
    foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    }
    set placed [lsort -integer -index 0 $placed]
    set groups [expr {([llength $placed] + 7) / 8}]
    set size [expr {([llength $placed] + $groups - 1) / $groups}]
    for {set start 0} {$start < [llength $placed]} {incr start $size} {
        set members [lrange $placed $start [expr {$start + $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
        insert_buffer -buffer_cell $master -load_pins [get_pins [lmap member $members { lindex $member 2 }]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clkfanout_buf -net_name clkfanout_net
    }
    incr split_nets
}
foreach net [$block getNets] {
    if {[string match "*clkfanout_net*" [$net getName]]} { $net setSigType CLOCK }
}
utl::info FLW 403 "split $split_nets clock nets over the fanout limit"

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

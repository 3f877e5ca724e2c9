# ============================================================================
# metal_eco_report.tcl
# Wiring by layer and routing of a metal-only ECO
# ============================================================================
#
# Run through the flow's make run target by mk/metal_eco.mk, once the flow's
# final steps have written 6_final.odb. Its wiring is compared, net by net
# and layer by layer, with the released database's as recorded by
# flow/metal_eco_splice.tcl. The changed nets must be connected, clean by
# the router's own rule check, and clear of antenna violations.

source $::env(PROJECT_DIR)/flow/metal_eco_wires.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set handle [open $results/metal_eco_nets.txt]
set changed [split [string trim [read $handle]] "\n"]
close $handle

# ----------------------------------------------------------------------------
# Wiring by layer
# ----------------------------------------------------------------------------

set before [dict create]
set handle [open $results/metal_eco_base_wires.txt]
while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] name layer shapes length checksum
    dict set before $name $layer [list $shapes $length $checksum]
}
close $handle

# Totals by group and layer: shapes before and after, length before and
# after, nets whose wiring differs
proc add_figures {group layer old new} {
    global totals
    lassign $old shapes_before length_before checksum_before
    lassign $new shapes_after length_after checksum_after
    set differs [expr {$checksum_before ne $checksum_after}]
    set sums [expr {[dict exists $totals $group $layer] ? [dict get $totals $group $layer] : {0 0 0 0 0}}]
    set sums [lmap sum $sums value [list $shapes_before $shapes_after $length_before $length_after $differs] {
        expr {$sum + $value}
    }]
    dict set totals $group $layer $sums
    return $differs
}

set totals [dict create]
set moved {}
foreach net [$block getNets] {
    set name [$net getName]
    set group [expr {$name in $changed ? "changed" : "other"}]
    set after [metal_eco::layer_digest $net]
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
    dict unset before $name
    foreach layer [lsort -unique [concat [dict keys $old] [dict keys $after]]] {
        set figures_before [expr {[dict exists $old $layer] ? [dict get $old $layer] : {0 0 none}}]
        set figures_after [expr {[dict exists $after $layer] ? [dict get $after $layer] : {0 0 none}}]
        if {[add_figures $group $layer $figures_before $figures_after] && $group eq "other"} {
            lappend moved "$name $layer"
        }
    }
}
dict for {name layers} $before {
    dict for {layer figures} $layers {
        add_figures other $layer $figures {0 0 none}
        lappend moved "$name $layer (net removed)"
    }
}

set row_format "%-10s  %-12s  %-16s  %-18s  %-24s  %s"
set lines {}
lappend lines [format $row_format "" "changed nets" "" "all other nets" "" ""]
lappend lines [format $row_format layer shapes "length um" shapes "length um" "nets changed"]
foreach layer [$tech getLayers] {
    set layer [$layer getName]
    if {![dict exists $totals changed $layer] && ![dict exists $totals other $layer]} continue
    set row [list $layer]
    foreach group {changed other} {
        set figures [expr {[dict exists $totals $group $layer] ? [dict get $totals $group $layer] : {0 0 0 0 0}}]
        lassign $figures shapes_before shapes_after length_before length_after nets
        lappend row "$shapes_before > $shapes_after" [format "%.1f > %.1f" \
            [ord::dbu_to_microns $length_before] [ord::dbu_to_microns $length_after]]
    }
    lappend row $nets
    lappend lines [format $row_format {*}$row]
}
set handle [open $reports/metal_eco_wires.rpt w]
puts $handle "Wiring of the released database > the ECO's 6_final.odb, with the number of"
puts $handle "other nets whose wiring differs on each layer"
puts $handle ""
puts $handle [join $lines "\n"]
if {[llength $moved] > 0} { puts $handle "\nOther nets whose wiring differs:\n[join $moved \n]" }
close $handle
foreach line $lines { puts "metal_eco: $line" }
puts "metal_eco: [llength $changed] changed nets, [llength $moved] layers of other nets with other wiring"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

check_placement -verbose
puts "metal_eco: placement legal"

# The router's rule check on each changed net's area, which in this
# database holds every net as plain routed wiring
set margin [ord::microns_to_dbu 2.0]
set opens 0
set violations 0
set antennas 0
set index 0
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        puts "metal_eco: $name [expr {[$net getITermCount] + [$net getBTermCount]}] pin(s), no wire"
        if {[$net getITermCount] + [$net getBTermCount] > 1} { incr opens }
        continue
    }
    lassign [metal_eco::net_pieces $net] pieces reached open
    if {$pieces != 1 || [llength $open] > 0} { incr opens }

    set boxes [metal_eco::shape_boxes [metal_eco::wire_shapes [$net getWire]]]
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 2 }]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 4 }]]
    set report $reports/metal_eco_check_drc_$index.rpt
    drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
        -output_file $report
    set handle [open $report]
    set found [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    incr violations $found

    set antenna [check_antennas -net $name]
    incr antennas $antenna
    puts [format "metal_eco: %s %d pins, %d piece(s), %d pins off the wiring, %d rule violations (%s), %d antenna violations" \
        $name [expr {[$net getITermCount] + [$net getBTermCount]}] $pieces [llength $open] $found [file tail $report] $antenna]
    incr index
}
puts "metal_eco: changed nets: $opens open, $violations rule violations, $antennas antenna violations"
if {$opens + $violations + $antennas > 0} { error "metal_eco: the changed nets are open or break a rule" }

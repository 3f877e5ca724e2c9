# ============================================================================
# metal_eco_splice.tcl
# Released database with the ECO's moves and wiring
# ============================================================================
#
# Run through the flow's make run target by mk/metal_eco.mk. METAL_ECO_ODB
# names the released database. Reads the moves and wiring that
# flow/metal_eco_route.tcl wrote into the results folder, and writes
# 6_1_fill.odb there for the flow's final steps. Every other net keeps the
# wires that it has in the released database.

source $::env(PROJECT_DIR)/flow/metal_eco_wires.tcl

read_db $::env(METAL_ECO_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set results $::env(RESULTS_DIR)

# ----------------------------------------------------------------------------
# Wiring of the released database
# ----------------------------------------------------------------------------

# Net, layer, shapes, length and checksum, for flow/metal_eco_report.tcl
set handle [open $results/metal_eco_base_wires.txt w]
foreach net [$block getNets] {
    dict for {layer figures} [metal_eco::layer_digest $net] {
        puts $handle [join [list [$net getName] $layer {*}$figures] "\t"]
    }
}
close $handle

# ----------------------------------------------------------------------------
# Pin moves
# ----------------------------------------------------------------------------

set changed [metal_eco::apply_moves $block $results/metal_eco_moves_applied.tsv]

set handle [open $results/metal_eco_wires.txt]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set routed {}
foreach line $lines {
    if {[lindex $line 0] eq "net"} { lappend routed [lindex $line 1] }
}
if {[lsort $routed] ne [lsort $changed]} {
    error "metal_eco: the moves change [lsort $changed], the routed wiring is for [lsort $routed]"
}

set handle [open $results/metal_eco_nets.txt w]
puts $handle [join $changed "\n"]
close $handle

# ----------------------------------------------------------------------------
# New wiring
# ----------------------------------------------------------------------------

# Tie nets of the spare groups are dont_touch; it is lifted while their
# wires are replaced.
set locked {}
foreach name $changed {
    set net [$block findNet $name]
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend locked $net
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# The router's junction numbers map to the encoder's own.
set encoder [odb::new_dbWireEncoder]
set net ""
foreach line $lines {
    set verb [lindex $line 0]
    if {$verb ne "net" && $net eq ""} { error "metal_eco: wiring line '$line' before any net" }
    switch -- $verb {
        net {
            set net [$block findNet [lindex $line 1]]
            set started 0
            set junctions [dict create]
        }
        path - junction {
            if {$verb eq "path"} {
                lassign $line verb layer_name type rule_name
            } else {
                lassign $line verb junction layer_name type rule_name
            }
            if {!$started} {
                $encoder begin [odb::dbWire_create $net]
                set started 1
            }
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL"} { error "metal_eco: no layer $layer_name" }
            set start [expr {$verb eq "path" ? $layer : [dict get $junctions $junction]}]
            if {$rule_name eq ""} {
                $encoder newPath $start $type
            } else {
                set rule [$block findNonDefaultRule $rule_name]
                if {$rule eq "NULL"} { error "metal_eco: no non-default rule $rule_name" }
                $encoder newPath $start $type [$rule getLayerRule $layer]
            }
        }
        point {
            lassign $line verb id x y extension
            if {$extension eq ""} {
                dict set junctions $id [$encoder addPoint $x $y]
            } else {
                dict set junctions $id [$encoder addPoint $x $y $extension 0]
            }
        }
        tech_via {
            set via [$tech findVia [lindex $line 2]]
            if {$via eq "NULL"} { error "metal_eco: no technology via [lindex $line 2]" }
            dict set junctions [lindex $line 1] [$encoder addTechVia $via]
        }
        via {
            set via [$block findVia [lindex $line 2]]
            if {$via eq "NULL"} { error "metal_eco: the released database has no via [lindex $line 2]" }
            dict set junctions [lindex $line 1] [$encoder addVia $via]
        }
        rect { $encoder addRect {*}[lrange $line 1 4] }
        iterm { $encoder addITerm [[$block findInst [lindex $line 1]] findITerm [lindex $line 2]] }
        bterm { $encoder addBTerm [$block findBTerm [lindex $line 1]] }
        end {
            if {$started} { $encoder end }
            set net ""
        }
        default { error "metal_eco: cannot read the wiring line '$line'" }
    }
}
foreach net $locked { $net setDoNotTouch 1 }

# ----------------------------------------------------------------------------
# Connections of the changed nets
# ----------------------------------------------------------------------------

# Each pin of a changed net must touch its wiring, and the wiring must be
# one piece.
foreach name $changed {
    set net [$block findNet $name]
    set terms [expr {[$net getITermCount] + [$net getBTermCount]}]
    if {[$net getWire] eq "NULL"} {
        if {$terms > 1} { error "metal_eco: $name has $terms pins and no wire" }
        puts "metal_eco: $name has $terms pin(s) and no wire"
        continue
    }
    lassign [metal_eco::net_pieces $net] pieces reached open
    puts "metal_eco: $name has $terms pins, wiring in $pieces piece(s), [expr {$terms - [llength $open]}] pins reached"
    if {$pieces != 1 || [llength $open] > 0} {
        error "metal_eco: $name is open ($pieces pieces, pins not reached: $open)"
    }
}

write_db $results/6_1_fill.odb
puts "metal_eco: [llength $changed] nets spliced into $results/6_1_fill.odb"

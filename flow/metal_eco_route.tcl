# ============================================================================
# metal_eco_route.tcl
# Scratch routing of a metal-only ECO's changed nets
# ============================================================================
#
# Run through the flow's make run target by mk/metal_eco.mk. METAL_ECO_DEF
# names the released DEF and METAL_ECO_MOVES the move list. Writes the
# routed wiring of the changed nets, the moves as applied and the areas
# whose fill is redrawn into the results folder; flow/metal_eco_splice.tcl
# puts the wiring into the released database.

source $::env(PROJECT_DIR)/flow/metal_eco_wires.tcl

# The router crashes on the released .odb once its nets are made special,
# so this session starts from the DEF.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(METAL_ECO_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set results $::env(RESULTS_DIR)

# ----------------------------------------------------------------------------
# Pin moves
# ----------------------------------------------------------------------------

set changed [metal_eco::apply_moves $block $::env(METAL_ECO_MOVES)]
set handle [open $::env(METAL_ECO_MOVES)]
set moves [string trimright [read $handle] "\n"]
close $handle

# Old wiring of the changed nets, for the fill areas
set areas {}
foreach name $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    lappend areas {*}[metal_eco::shape_boxes [metal_eco::wire_shapes $wire]]
    odb::dbWire_destroy $wire
}

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

# The router reads a special box as a path along its longer side (the
# upright one for a square) and extends it by half its width at both ends,
# which put a held wire end 0.1 um closer to a new via on the first trial.
# Each held box is therefore shrunk by that much, and a box shorter than
# twice its width goes in as upright strips of at most half its height.
proc hold_box {swire layer x1 y1 x2 y2} {
    set dx [expr {$x2 - $x1}]
    set dy [expr {$y2 - $y1}]
    if {$dx > 2 * $dy} {
        set half [expr {$dy / 2}]
        odb::dbSBox_create $swire $layer [expr {$x1 + $half}] $y1 [expr {$x2 - $half}] $y2 NONE
        return
    }
    if {$dy >= 2 * $dx} {
        set half [expr {$dx / 2}]
        odb::dbSBox_create $swire $layer $x1 [expr {$y1 + $half}] $x2 [expr {$y2 - $half}] NONE
        return
    }
    set strip [expr {$dy / 4 * 2}]
    if {$strip == 0} { error "metal_eco: box $x1 $y1 $x2 $y2 on [$layer getName] is too small to hold" }
    for {set x $x1} {$x < $x2} {incr x $strip} {
        set right [expr {min($x + $strip, $x2)}]
        set half [expr {($right - $x) / 2}]
        odb::dbSBox_create $swire $layer $x [expr {$y1 + $half}] $right [expr {$y2 - $half}] NONE
    }
}

# The detailed router also moves neighbouring nets and clock trunks, whatever
# their wire type or dont_touch, but never special wiring. Every other net
# is made special, its wire replaced by the same shapes as special wiring.
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape [metal_eco::wire_shapes $wire] {
            if {[lindex $shape 0] eq "via"} {
                odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE
            } else {
                hold_box $swire {*}[lrange $shape 1 end]
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "metal_eco: [llength $changed] changed nets, $held nets held as special wiring"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} { source $::env(PRE_GLOBAL_ROUTE_TCL) }
# A change can be kept below the flow's top signal layer, so that the layers
# above it stay as released.
if {[info exists ::env(METAL_ECO_TOP_LAYER)] && $::env(METAL_ECO_TOP_LAYER) ne ""} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(METAL_ECO_TOP_LAYER)
}

set route_args [list -output_drc $::env(REPORTS_DIR)/metal_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]

# Antenna repair may only change layers (jumpers). Where a violation stays,
# the nearest free spare diode (spare_N_diode) joins the net, and the
# changed nets are routed again.
for {set round 1} {1} {incr round} {
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/metal_eco_congestion.rpt
    repair_antennas -jumper_only -iterations 3
    detailed_route {*}$route_args

    set violating {}
    foreach name $changed {
        if {[check_antennas -net $name] > 0} { lappend violating $name }
    }
    if {[llength $violating] == 0} break
    if {$round > 3} { error "metal_eco: antenna violations remain on $violating" }

    set free {}
    foreach inst [$block getInsts] {
        if {![string match spare_*_diode [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
        if {[[$inst findITerm A] getNet] ne "NULL"} continue
        lappend free $inst
    }
    foreach name $violating {
        set net [$block findNet $name]
        set best ""
        set best_distance 0
        foreach inst $free {
            lassign [[$inst findITerm A] getAvgXY] found x y
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [$iterm getAvgXY] found px py
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $inst
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} { error "metal_eco: antenna violation on $name, and no free spare diode" }
        puts [format "metal_eco: antenna violation on %s, spare diode %s joins it, %.1f um from its nearest input" \
            $name [$best getName] [ord::dbu_to_microns $best_distance]]
        [$best findITerm A] connect $net
        set free [lsearch -all -inline -not -exact $free $best]
        append moves "\nmove\t[$best getName]\tA\t$name"
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set handle [open $::env(REPORTS_DIR)/metal_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "metal_eco: $violations routing violations after detailed routing"
if {$violations > 0} { error "metal_eco: the changed nets do not route clean, see metal_eco_drc.rpt" }

# The wiring of each changed net as the decoder reads it, one Tcl list a
# line, for the splice session to encode again
set handle [open $results/metal_eco_wires.txt w]
set decoder [odb::new_dbWireDecoder]
foreach name $changed {
    set net [$block findNet $name]
    puts $handle [list net $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[$net getITermCount] + [$net getBTermCount] > 1} { error "metal_eco: $name has no wire after routing" }
        puts $handle [list end]
        continue
    }
    lappend areas {*}[metal_eco::shape_boxes [metal_eco::wire_shapes $wire]]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set id [$decoder getJunctionId]
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION {
                set rule ""
                if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
                    $decoder next
                    set rule [[[$decoder getRule] getNonDefaultRule] getName]
                }
                if {$opcode == $odb::dbWireDecoder_PATH} {
                    puts $handle [list path [[$decoder getLayer] getName] [$decoder getWireType] $rule]
                } else {
                    puts $handle [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] \
                        [$decoder getWireType] $rule]
                }
            } \
            $odb::dbWireDecoder_POINT { puts $handle [list point $id {*}[$decoder getPoint]] } \
            $odb::dbWireDecoder_POINT_EXT { puts $handle [list point $id {*}[$decoder getPoint_ext]] } \
            $odb::dbWireDecoder_TECH_VIA { puts $handle [list tech_via $id [[$decoder getTechVia] getName]] } \
            $odb::dbWireDecoder_VIA { puts $handle [list via $id [[$decoder getVia] getName]] } \
            $odb::dbWireDecoder_RECT {
                puts $handle [list rect [$wire getData $id] [$wire getData [expr {$id + 1}]] \
                    [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
            } \
            $odb::dbWireDecoder_ITERM {
                set iterm [$decoder getITerm]
                puts $handle [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            } \
            $odb::dbWireDecoder_BTERM { puts $handle [list bterm [[$decoder getBTerm] getName]] } \
            default { error "metal_eco: $name holds wire opcode $opcode, which the splice cannot write" }
    }
    puts $handle [list end]
}
close $handle

set handle [open $results/metal_eco_moves_applied.tsv w]
puts $handle $moves
close $handle

# Areas in microns, one box of a changed net's old or new wiring a line
set handle [open $results/metal_eco_areas.txt w]
foreach box $areas {
    lassign $box layer x1 y1 x2 y2
    puts $handle [format "%s %.3f %.3f %.3f %.3f" $layer [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] \
        [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]]
}
close $handle
puts "metal_eco: wiring of [llength $changed] nets written, [llength $areas] boxes of changed wiring"

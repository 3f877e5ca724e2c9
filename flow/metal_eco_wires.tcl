# ============================================================================
# metal_eco_wires.tcl
# Pin moves and wire shapes for the metal-only ECO
# ============================================================================

namespace eval metal_eco {
    variable paths      ""
    variable path       ""
    variable path_shape ""
    variable decoder    ""
}

# ----------------------------------------------------------------------------
# Pin moves
# ----------------------------------------------------------------------------

# The move list of scripts/eco_change.py holds tab-separated lines: net NAME
# for a net that the change creates, move INSTANCE PIN NET, and open
# INSTANCE PIN. Returns the nets whose pins changed.
proc metal_eco::apply_moves {block file} {
    set handle [open $file]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    if {[llength $lines] == 0} { error "metal_eco: $file holds no move" }

    set changed {}
    foreach line $lines {
        set fields [split $line "\t"]
        set verb [lindex $fields 0]
        if {$verb eq "net" && [llength $fields] == 2} {
            set name [lindex $fields 1]
            if {[$block findNet $name] ne "NULL"} { error "metal_eco: new net $name exists already" }
            odb::dbNet_create $block $name
            lappend changed $name
            continue
        }
        if {!($verb eq "move" && [llength $fields] == 4) && !($verb eq "open" && [llength $fields] == 3)} {
            error "metal_eco: cannot read the move '$line'"
        }
        lassign $fields verb inst_name pin_name net_name
        set pin "$inst_name/$pin_name"

        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "metal_eco: no instance $inst_name" }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} { error "metal_eco: $inst_name ([[$inst getMaster] getName]) has no pin $pin_name" }
        if {[$iterm getSigType] in {POWER GROUND}} { error "metal_eco: $pin is a supply pin" }

        set old [$iterm getNet]
        set new NULL
        if {$verb eq "move"} {
            set new [$block findNet $net_name]
            if {$new eq "NULL"} { error "metal_eco: no net $net_name for $pin" }
            if {[$new isSpecial] || [$new getSigType] in {POWER GROUND}} {
                error "metal_eco: $net_name is a supply or special net"
            }
        }
        if {$old eq $new} { error "metal_eco: $pin is on [expr {$old eq "NULL" ? "no net" : [$old getName]}] already" }
        if {$old ne "NULL" && [$old isSpecial]} { error "metal_eco: $pin is on the special net [$old getName]" }

        # Spare cells and their tie nets are dont_touch, which refuses any
        # connection, so it is lifted for the move and set again after it.
        set locked {}
        foreach object [list $inst $old $new] {
            if {$object ne "NULL" && [$object isDoNotTouch]} {
                $object setDoNotTouch 0
                lappend locked $object
            }
        }
        $iterm disconnect
        if {$new ne "NULL"} { $iterm connect $new }
        foreach object $locked { $object setDoNotTouch 1 }

        foreach net [list $old $new] {
            if {$net ne "NULL" && [$net getName] ni $changed} { lappend changed [$net getName] }
        }
    }

    foreach name $changed {
        set drivers {}
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        }
        if {[llength $drivers] > 1} { error "metal_eco: after the moves $name has the drivers $drivers" }
    }
    return $changed
}

# ----------------------------------------------------------------------------
# Wire shapes
# ----------------------------------------------------------------------------

# Shapes of a routed wire: rect LAYER X1 Y1 X2 Y2 for segments and patches,
# via VIA X Y for vias at their origin. The path iterator leaves out the
# router's patches (RECT in the DEF), so the decoder adds them, their four
# offsets from the last point being the wire's data at the patch.
proc metal_eco::wire_shapes {wire} {
    variable paths
    variable path
    variable path_shape
    variable decoder
    if {$paths eq ""} {
        set paths [odb::new_dbWirePathItr]
        set path [odb::new_dbWirePath]
        set path_shape [odb::new_dbWirePathShape]
        set decoder [odb::new_dbWireDecoder]
    }

    set shapes {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set box [$via getBBox]
                lappend shapes [list via $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
            } else {
                lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }

    $decoder begin $wire
    set x 0
    set y 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            set id [$decoder getJunctionId]
            lappend shapes [list rect [$decoder getLayer] \
                [expr {$x + [$wire getData $id]}] [expr {$y + [$wire getData [expr {$id + 1}]]}] \
                [expr {$x + [$wire getData [expr {$id + 2}]]}] [expr {$y + [$wire getData [expr {$id + 3}]]}]]
        }
    }
    return $shapes
}

# Boxes of the shapes on each metal and cut layer: LAYER X1 Y1 X2 Y2
proc metal_eco::shape_boxes {shapes} {
    set boxes {}
    foreach shape $shapes {
        if {[lindex $shape 0] eq "rect"} {
            lappend boxes [list [[lindex $shape 1] getName] {*}[lrange $shape 2 end]]
            continue
        }
        lassign $shape kind via x y
        foreach box [$via getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
    }
    return $boxes
}

# Shape count, length in dbu and checksum of a net's wiring on each layer,
# special wiring included; a via counts on its cut layer.
proc metal_eco::layer_digest {net} {
    set keys [dict create]
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [wire_shapes $wire] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape kind via x y
                set layer [[[$via getBottomLayer] getUpperLayer] getName]
                dict lappend keys $layer "[$via getName] $x $y"
                dict incr lengths $layer 0
            } else {
                lassign $shape kind layer x1 y1 x2 y2
                set layer [$layer getName]
                dict lappend keys $layer "$x1 $y1 $x2 $y2"
                dict incr lengths $layer [expr {max($x2 - $x1, $y2 - $y1)}]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layer [[[$via getBottomLayer] getUpperLayer] getName]
                dict lappend keys $layer "special [$via getName] [$box xMin] [$box yMin]"
                dict incr lengths $layer 0
            } else {
                set layer [[$box getTechLayer] getName]
                dict lappend keys $layer "special [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                dict incr lengths $layer [expr {max([$box getDX], [$box getDY])}]
            }
        }
    }
    set digest [dict create]
    dict for {layer items} $keys {
        dict set digest $layer [list [llength $items] [dict get $lengths $layer] [zlib crc32 [join [lsort $items] ";"]]]
    }
    return $digest
}

# Pieces of a net's wiring, the pieces that its pins reach, and the pins
# that touch no wire. Boxes join where they touch on one layer, a via's
# boxes join each other, and pieces join at a pin that they both touch.
proc metal_eco::net_pieces {net} {
    set boxes {}
    set owner {}
    foreach shape [wire_shapes [$net getWire]] {
        set first [llength $boxes]
        foreach box [shape_boxes [list $shape]] {
            lappend boxes $box
            lappend owner $first
        }
    }
    set count [llength $boxes]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $boxes $i] layer x1 y1 x2 y2
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $boxes $j] other a1 b1 a2 b2
            if {$layer ne $other || $x1 > $a2 || $a1 > $x2 || $y1 > $b2 || $b1 > $y2} continue
            set from [lindex $owner $j]
            set to [lindex $owner $i]
            if {$from == $to} continue
            for {set k 0} {$k < $count} {incr k} {
                if {[lindex $owner $k] == $from} { lset owner $k $to }
            }
        }
    }

    set pins {}
    foreach iterm [$net getITerms] {
        set shapes {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $shapes]
    }
    foreach bterm [$net getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [list [$bterm getName] $shapes]
    }

    # A pin's shapes are one conductor in its cell, so the pieces that one
    # pin touches join there: the router may reach a pin at two points.
    set open {}
    set reached {}
    foreach pin $pins {
        lassign $pin name shapes
        set touched {}
        foreach shape $shapes {
            lassign $shape layer x1 y1 x2 y2
            for {set i 0} {$i < $count} {incr i} {
                lassign [lindex $boxes $i] other a1 b1 a2 b2
                if {$layer eq $other && $x1 <= $a2 && $a1 <= $x2 && $y1 <= $b2 && $b1 <= $y2} {
                    lappend touched [lindex $owner $i]
                }
            }
        }
        set touched [lsort -unique $touched]
        if {$touched eq ""} {
            lappend open $name
            continue
        }
        set to [lindex $touched 0]
        foreach from [lrange $touched 1 end] {
            for {set k 0} {$k < $count} {incr k} {
                if {[lindex $owner $k] == $from} { lset owner $k $to }
            }
            for {set k 0} {$k < [llength $reached]} {incr k} {
                if {[lindex $reached $k] == $from} { lset reached $k $to }
            }
        }
        lappend reached $to
    }
    return [list [llength [lsort -unique $owner]] [llength [lsort -unique $reached]] $open]
}

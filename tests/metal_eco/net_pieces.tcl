# ============================================================================
# net_pieces.tcl
# Cases for the metal-only ECO stage's connection check
# ============================================================================
#
#   openroad -no_splash -exit tests/metal_eco/net_pieces.tcl
#
# A small block of inverters with Metal1 wiring drawn by the test: a net
# reached at two points of one pin must count as one piece, and a net in two
# pieces or with a pin that no wire touches must be found open.

source [file join [file dirname [info script]] ../../flow/metal_eco_wires.tcl]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef

set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip pieces]
$block setDieArea [odb::new_Rect 0 0 400000 20000]
set m1 [$tech findLayer Metal1]
set inv [$db findMaster sg13g2_inv_2]

# Inverters 20 um apart in one row
proc cell {name x} {
    set inst [odb::dbInst_create $::block $::inv $name]
    $inst setLocation [expr {$x * 1000}] 3780
    $inst setPlacementStatus PLACED
    return $inst
}

proc center {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A point near the low or high end of a pin
proc end_point {inst pin side} {
    set tallest ""
    foreach geometry [[$inst findITerm $pin] getGeometries] {
        set box [lindex $geometry 1]
        if {$tallest eq "" || [$box dy] > [$tallest dy]} { set tallest $box }
    }
    set x [expr {([$tallest xMin] + [$tallest xMax]) / 2}]
    if {$side eq "low"} { return [list $x [expr {[$tallest yMin] + 300}]] }
    return [list $x [expr {[$tallest yMax] - 300}]]
}

# A net with its pins and Metal1 paths, each a list of pins to join in turn.
# A pin written INST/PIN:low or :high is reached near that end, and the path
# leaves it level.
proc make_net {name pins paths} {
    set net [odb::dbNet_create $::block $name]
    foreach pin $pins {
        lassign [split $pin /] inst term
        [[$::block findInst $inst] findITerm $term] connect $net
    }
    set encoder [odb::new_dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach path $paths {
        $encoder newPath $::m1 ROUTED
        set first 1
        foreach pin $path {
            lassign [split $pin /:] inst term side
            if {$side eq ""} {
                lassign [center [$::block findInst $inst] $term] x y
            } else {
                lassign [end_point [$::block findInst $inst] $term $side] x y
            }
            if {$first} {
                $encoder addPoint $x $y
            } elseif {$side ne ""} {
                $encoder addPoint $last_x $y
                $encoder addPoint $x $y
            } else {
                $encoder addPoint $x $last_y
                $encoder addPoint $x $y
            }
            set last_x $x
            set last_y $y
            set first 0
        }
    }
    $encoder end
    return $net
}

foreach {name x} {a 20 b 40 c 60 d 100 e 120 f 140 g 160 h 200 i 220 j 240} { cell $name $x }

set failed 0
proc expect {net pieces open} {
    lassign [metal_eco::net_pieces $net] got_pieces reached got_open
    set ok [expr {$got_pieces == $pieces && $got_open eq $open}]
    puts "[expr {$ok ? {PASS} : {FAIL}}]  [$net getName]: $got_pieces piece(s), open pins '$got_open' (expected $pieces, '$open')"
    if {!$ok} { incr ::failed }
}

# Two pieces that meet only at b/Y, which the router reached at two points
expect [make_net joined {b/Y a/A c/A} {{a/A b/Y:low} {c/A b/Y:high}}] 1 {}
# Two pieces with no pin in common: open
expect [make_net split {d/Y e/A f/A g/A} {{d/Y e/A} {f/A g/A}}] 2 {}
# j/A touches no wire: open
expect [make_net unreached {h/Y i/A j/A} {{h/Y i/A}}] 1 {j/A}

puts "net-pieces: [expr {3 - $failed}] passed, $failed failed"
if {$failed} { exit 1 }

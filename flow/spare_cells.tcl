# ============================================================================
# spare_cells.tcl
# After global placement: spare cell groups on a staggered grid
# ============================================================================

# Gates, ties and the diode are FIXED and dont_touch, so that no repair,
# buffer removal or tie-fanout step deletes, splits or resizes them. The
# flip-flop stays free, since the clock tree builder stops on a dont_touch
# flip-flop, and the stitcher puts it on a chain.

namespace eval spares {
    variable step     100.0     ;# um, grid step; groups on every other point
    variable snap     50.0      ;# um, farthest a group moves from its grid point
    variable domain_margin 0.0  ;# um, around a unit's cells, for its flip-flop clock
    variable min_domain 2       ;# groups at least, for each of modem_clk and spi_sclk
    # Cells of a group, west to east in its lower and upper row: role master
    variable lower {lo_a tielo inv_0 inv_2 inv_1 inv_2 nand_0 nand2_1 nand_1 nand2_1 lo_b tielo nor_0 nor2_1 nor_1 nor2_1}
    variable upper {lo_c tielo mux mux2_1 xor xor2_1 aoi a21oi_1 buf buf_4 diode antennanp hi tiehi}
    # Tie cell, output pin, and the pins that it drives: role pin
    variable ties {
        lo_a L_LO {inv_0 A inv_1 A nand_0 A nand_0 B nand_1 A nand_1 B}
        lo_b L_LO {nor_0 A nor_0 B nor_1 A nor_1 B mux A0 mux A1 mux S}
        lo_c L_LO {xor A xor B aoi A1 aoi A2 aoi B1 buf A flop D}
        hi   L_HI {flop RESET_B}
    }
    variable flop_master sg13g2_sdfrbp_1
}

# Sample spacing and target radius, from [spares] in floorplan.toml, where
# check_floorplan.py reads the spacing too
source $::env(FLOORPLAN_DIR)/spares.tcl

proc spares::um {value} { return [ord::microns_to_dbu $value] }

proc spares::width {roles} {
    set total 0
    foreach {role master} $roles {
        incr total [[[ord::get_db] findMaster sg13g2_$master] getWidth]
    }
    return $total
}

# Row intervals by their lower edge, and the boxes that a group must miss
proc spares::read_rows {block} {
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $rows
}

proc spares::row_orient {rows y x1 x2} {
    if {![dict exists $rows $y]} { return "" }
    foreach span [dict get $rows $y] {
        lassign $span low high orient
        if {$x1 >= $low && $x2 <= $high} { return $orient }
    }
    return ""
}

proc spares::overlaps {box boxes} {
    lassign $box x1 y1 x2 y2
    foreach other $boxes {
        lassign $other a1 b1 a2 b2
        if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} { return 1 }
    }
    return 0
}

# Region a box lies in: its group, "" for none, or "straddle"
proc spares::region_of {box regions} {
    lassign $box x1 y1 x2 y2
    foreach {group boxes} $regions {
        foreach other $boxes {
            lassign $other a1 b1 a2 b2
            if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
                if {$x1 >= $a1 && $x2 <= $a2 && $y1 >= $b1 && $y2 <= $b2} { return $group }
                return straddle
            }
        }
    }
    return ""
}

# A legal south-west corner for a group near (x, y), or "" within the snap
proc spares::fit {x y rows blocked regions core group_width height site} {
    variable snap
    set reach [um $snap]
    set best ""
    set best_distance 0
    set y_base [expr {[$core yMin] + int(floor(double($y - [$core yMin]) / $height)) * $height}]
    set x_base [expr {[$core xMin] + int(floor(double($x - [$core xMin]) / $site)) * $site}]
    for {set dy 0} {$dy <= $reach} {incr dy $height} {
        foreach ty [list [expr {$y_base - $dy}] [expr {$y_base + $dy}]] {
            for {set dx 0} {$dx <= $reach} {incr dx $site} {
                foreach tx [list [expr {$x_base - $dx}] [expr {$x_base + $dx}]] {
                    set distance [expr {abs($tx - $x_base) + abs($ty - $y_base)}]
                    if {$best ne "" && $distance >= $best_distance} continue
                    set x2 [expr {$tx + $group_width}]
                    if {[row_orient $rows $ty $tx $x2] eq ""} continue
                    if {[row_orient $rows [expr {$ty + $height}] $tx $x2] eq ""} continue
                    set box [list $tx $ty $x2 [expr {$ty + 2 * $height}]]
                    if {[overlaps $box $blocked]} continue
                    if {[region_of $box $regions] eq "straddle"} continue
                    set best [list $tx $ty]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

proc spares::cells_of {names} {
    set box {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach prefix $names {
            if {[string first $prefix $name] == 0} {
                lappend box [list [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}] \
                                  [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]]
                break
            }
        }
    }
    return $box
}

# Each point's distance to its nearest group, once the group centred on
# (x, y) is added
proc spares::nearer {distances xs ys x y} {
    set result {}
    foreach distance $distances px $xs py $ys {
        set candidate [expr {abs($px - $x) + abs($py - $y)}]
        if {$candidate < $distance} { set distance $candidate }
        lappend result $distance
    }
    return $result
}

# The clock net with most scan flip-flops among those driven by an instance
# whose name matches the pattern, or by a pad (pattern "pad")
proc spares::clock_net {block pattern} {
    set counts [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        dict incr counts [$net getName]
    }
    set best ""
    set most 0
    dict for {name count} $counts {
        set net [$block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} continue
        if {$pattern eq "pad"} {
            if {![string match sg13g2_IOPad* [[$driver getMaster] getName]]} continue
        } elseif {![string match $pattern [$driver getName]]} {
            continue
        }
        if {$count > $most} {
            set best $net
            set most $count
        }
    }
    if {$best eq ""} { utl::error FLW 421 "no clock net driven by $pattern" }
    return $best
}

proc spares::place {} {
    variable step
    variable target
    variable sample
    variable lower
    variable upper
    variable ties
    variable flop_master
    variable domain_margin
    variable min_domain

    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set height [$site getHeight]
    set rows [read_rows $block]
    set group_width [expr {max([width $lower], [width $upper])}]

    # What a group must miss: macros with their halos, fixed cells
    set blocked {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend blocked [list [expr {[$box xMin] - [um 10.0]}] [expr {[$box yMin] - [um 5.0]}] \
                                  [expr {[$box xMax] + [um 10.0]}] [expr {[$box yMax] + [um 5.0]}]]
        } elseif {[$inst getPlacementStatus] eq "FIXED" || [$inst getPlacementStatus] eq "FIRM"} {
            lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set regions {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        set boxes {}
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lappend regions $group $boxes
    }

    # Grid points: every other point of a grid of at most 100 um steps whose
    # outer rows and columns stand on the core's edges
    set corners {}
    set span_x [expr {[$core dx] - $group_width}]
    set span_y [expr {[$core dy] - 2 * $height}]
    set columns [expr {int(ceil(double($span_x) / [um $step]))}]
    set lines [expr {int(ceil(double($span_y) / [um $step]))}]
    for {set j 0} {$j <= $lines} {incr j} {
        for {set i [expr {$j % 2}]} {$i <= $columns} {incr i 2} {
            set cx [expr {[$core xMin] + $group_width / 2 + $i * $span_x / $columns}]
            set cy [expr {[$core yMin] + $height + $j * $span_y / $lines}]
            set spot [fit [expr {$cx - $group_width / 2}] [expr {$cy - $height}] $rows $blocked $regions \
                          $core $group_width $height $site_width]
            if {$spot eq ""} continue
            lassign $spot tx ty
            lappend corners $spot
            lappend blocked [list [expr {$tx - $site_width}] [expr {$ty - $height}] \
                                  [expr {$tx + $group_width + $site_width}] [expr {$ty + 3 * $height}]]
        }
    }
    set on_grid [llength $corners]

    # Points of the logic area: along every row at the sample spacing from
    # its west end, and its last site. The last site goes in because rows end
    # at macro halos and at the core edge, where the worst point usually lies.
    set xs {}
    set ys {}
    dict for {y spans} $rows {
        foreach span $spans {
            lassign $span low high
            set last [expr {$high - $site_width}]
            for {set x $low} {$x < $last} {incr x [um $sample]} {
                lappend xs $x
                lappend ys $y
            }
            lappend xs $last
            lappend ys $y
        }
    }

    # Distance from each point to the centre of the nearest group's box. The
    # wider row spans the box, so it is the bounding box of the fixed cells
    # that check_floorplan.py measures to.
    set distances [lrepeat [llength $xs] [expr {[$core dx] + [$core dy]}]]
    foreach spot $corners {
        lassign $spot tx ty
        set distances [nearer $distances $xs $ys [expr {$tx + $group_width / 2}] [expr {$ty + $height}]]
    }

    # Add groups where the logic area is farther than the target from any.
    # A point with no room for a group is passed over, yet still measured.
    set added 0
    set crowded [dict create]
    while {1} {
        set worst 0
        set farthest -1
        set farthest_distance -1
        set index 0
        foreach distance $distances {
            if {$distance > $worst} { set worst $distance }
            if {$distance > $farthest_distance && ![dict exists $crowded $index]} {
                set farthest $index
                set farthest_distance $distance
            }
            incr index
        }
        if {$farthest_distance <= [um $target] || $added >= 20} break
        set px [lindex $xs $farthest]
        set py [lindex $ys $farthest]
        set spot [fit [expr {$px - $group_width / 2}] [expr {$py - $height}] $rows $blocked $regions \
                      $core $group_width $height $site_width]
        if {$spot eq ""} {
            utl::warn FLW 422 "no room for a group near ([ord::dbu_to_microns $px], [ord::dbu_to_microns $py])"
            dict set crowded $farthest 1
            continue
        }
        lassign $spot tx ty
        lappend corners $spot
        lappend blocked [list [expr {$tx - $site_width}] [expr {$ty - $height}] \
                              [expr {$tx + $group_width + $site_width}] [expr {$ty + 3 * $height}]]
        set distances [nearer $distances $xs $ys [expr {$tx + $group_width / 2}] [expr {$ty + $height}]]
        incr added
    }
    if {$worst > [um $target]} {
        utl::warn FLW 424 "the logic area is [format %.1f [ord::dbu_to_microns $worst]] um from a group, over the target of $target um, after $added groups added"
    }
    utl::info FLW 423 "[llength $corners] spare groups ($on_grid on the grid, $added added), worst distance [format %.1f [ord::dbu_to_microns $worst]] um"

    # Flip-flop clocks: modem_clk and spi_sclk in those units' areas, core_clk elsewhere
    set clocks [dict create core [clock_net $block pad] \
                            modem [clock_net $block *u_modem_clk_mux*] \
                            spi [clock_net $block *u_spi_clk_mux*]]
    set domain_of [lrepeat [llength $corners] core]
    foreach {domain prefix} {modem u_core/u_modem_if/ spi u_core/u_spi/} {
        set centres [cells_of [list $prefix]]
        if {![llength $centres]} { utl::error FLW 424 "no cells under $prefix" }
        set xs [lmap c $centres { lindex $c 0 }]
        set ys [lmap c $centres { lindex $c 1 }]
        set margin [um $domain_margin]
        set x1 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
        set x2 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
        set y1 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
        set y2 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
        set mx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set my [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        set inside {}
        set by_distance {}
        set index 0
        foreach spot $corners {
            lassign $spot tx ty
            set cx [expr {$tx + $group_width / 2}]
            set cy [expr {$ty + $height}]
            if {[lindex $domain_of $index] eq "core"} {
                if {$cx >= $x1 && $cx <= $x2 && $cy >= $y1 && $cy <= $y2} { lappend inside $index }
                lappend by_distance [list [expr {abs($cx - $mx) + abs($cy - $my)}] $index]
            }
            incr index
        }
        foreach item [lsort -integer -index 0 $by_distance] {
            if {[llength $inside] >= $min_domain} break
            if {[lindex $item 1] ni $inside} { lappend inside [lindex $item 1] }
        }
        foreach index $inside { lset domain_of $index $domain }
    }

    # The groups
    set fixed {}
    set number 0
    set counts [dict create core 0 modem 0 spi 0]
    foreach spot $corners {
        lassign $spot tx ty
        set prefix "spare_$number"
        set cells [dict create]
        set x $tx
        foreach {role master} $lower {
            set inst [odb::dbInst_create $block [$db findMaster sg13g2_$master] "${prefix}_$role"]
            $inst setOrient [row_orient $rows $ty $tx [expr {$tx + $group_width}]]
            $inst setLocation $x $ty
            incr x [[$inst getMaster] getWidth]
            dict set cells $role $inst
        }
        set x $tx
        set uy [expr {$ty + $height}]
        foreach {role master} $upper {
            set inst [odb::dbInst_create $block [$db findMaster sg13g2_$master] "${prefix}_$role"]
            $inst setOrient [row_orient $rows $uy $tx [expr {$tx + $group_width}]]
            $inst setLocation $x $uy
            incr x [[$inst getMaster] getWidth]
            dict set cells $role $inst
        }
        dict for {role inst} $cells {
            $inst setPlacementStatus FIRM
            lappend fixed $inst
        }

        # The flip-flop in the row below, or above where there is none
        set domain [lindex $domain_of $number]
        set flop [odb::dbInst_create $block [$db findMaster $flop_master] "${prefix}_flop"]
        set fy [expr {$ty - $height}]
        if {[row_orient $rows $fy $tx [expr {$tx + [[$flop getMaster] getWidth]}]] eq ""} {
            set fy [expr {$ty + 2 * $height}]
        }
        $flop setLocation $tx $fy
        $flop setPlacementStatus PLACED
        [$flop findITerm CLK] connect [dict get $clocks $domain]
        dict set cells flop $flop
        dict incr counts $domain

        # Ties, on nets named apart from their cells, since a netlist keeps
        # one name space for both
        foreach {role pin loads} $ties {
            set net [odb::dbNet_create $block "${prefix}_tie_${role}"]
            [[dict get $cells $role] findITerm $pin] connect $net
            foreach {load load_pin} $loads {
                [[dict get $cells $load] findITerm $load_pin] connect $net
            }
            $net setDoNotTouch 1
        }

        # Inside a region, the group joins it
        set group [region_of [list $tx $ty [expr {$tx + $group_width}] [expr {$ty + 2 * $height}]] $regions]
        if {$group ne ""} {
            dict for {role inst} $cells { $group addInst $inst }
        }
        incr number
    }
    # Supplies before dont_touch, which refuses any connection
    global_connect
    foreach inst $fixed { $inst setDoNotTouch 1 }
    utl::info FLW 425 "spare flip-flops: [dict get $counts core] on core_clk, [dict get $counts modem] on modem_clk, [dict get $counts spi] on spi_sclk"
}

spares::place

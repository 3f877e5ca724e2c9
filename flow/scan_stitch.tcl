# ============================================================================
# scan_stitch.tcl
# Four scan chains stitched by placement, lockup latches between clocks
# ============================================================================

namespace eval scan {
    variable chains       4
    variable column       40.0
    variable latch_master sg13g2_dllrq_1
    variable tie_master   sg13g2_tiehi
    variable mux_master   sg13g2_mux2_1
    variable domain_of    [dict create]
}

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------

proc scan::block {} {
    return [ord::get_db_block]
}

proc scan::pad_net {port pin} {
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL"} { utl::error FLW 301 "no port $port" }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
        set inner [$inst findITerm $pin]
        if {[$inner getNet] eq "NULL"} {
            set net [odb::dbNet_create [block] "${port}_core"]
            $inner connect $net
        }
        return [$inner getNet]
    }
    utl::error FLW 302 "no pad on port $port"
}

proc scan::output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        set name [string map {\\ ""} "[$inst getName]_$pin"]
        $iterm connect [odb::dbNet_create [block] $name]
    }
    return [$iterm getNet]
}

proc scan::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc scan::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan::place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock domain of a clock pin: the clock mux or pad that its tree starts at
# ----------------------------------------------------------------------------

proc scan::domain {net} {
    variable domain_of
    set key [$net getName]
    if {[dict exists $domain_of $key]} { return [dict get $domain_of $key] }
    set found unknown
    set iterm [driver $net]
    if {$iterm eq ""} {
        set found unknown
    } else {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {[string match *u_modem_clk_mux* $name]} {
            set found modem
        } elseif {[string match *u_spi_clk_mux* $name]} {
            set found spi
        } elseif {[string match sg13g2_IOPad* $master]} {
            set found core
        } else {
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set found [domain [$input getNet]]
                    if {[string match sg13g2_inv* $master]} { set found "${found}_inverted" }
                    break
                }
            }
        }
    }
    dict set domain_of $key $found
    return $found
}

# ----------------------------------------------------------------------------
# Order: domains in a fixed order, then serpentine columns west to east
# ----------------------------------------------------------------------------

proc scan::serpentine {flops} {
    variable column
    set dbu [[block] getDbUnitsPerMicron]
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set index [expr {int($x / ($column * $dbu))}]
        set key [expr {$index % 2 ? -$y : $y}]
        lappend keyed [list $index $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# A synchronizer's first stage may feed only its second, so no segment ends
# on one: the next cell would be a lockup latch or the scan exit mux.
proc scan::end_clear {flops} {
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
        if {![string match *stage1_q* [[lindex $flops $index] getName]]} break
    }
    if {$index != $last} {
        set keep [lindex $flops $index]
        set flops [lreplace $flops $index $index]
        lappend flops $keep
    }
    return $flops
}

proc scan::order {flops} {
    set by_domain [dict create]
    foreach inst $flops {
        dict lappend by_domain [domain [[$inst findITerm CLK] getNet]] $inst
    }
    set ordered {}
    set sequence {modem spi}
    foreach name [lsort [dict keys $by_domain]] {
        if {$name ni $sequence && $name ne "core"} { lappend sequence $name }
    }
    lappend sequence core
    foreach name $sequence {
        if {[dict exists $by_domain $name]} {
            lappend ordered {*}[end_clear [serpentine [dict get $by_domain $name]]]
        }
    }
    return $ordered
}

# ----------------------------------------------------------------------------
# Cells added by the stitching
# ----------------------------------------------------------------------------

# A negative-level latch on the launching clock holds the data for half a
# cycle, so a chain passes between clock trees without a hold race.
proc scan::lockup {chain number data clock near} {
    variable latch_master
    variable tie_master
    set block [block]
    set db [ord::get_db]
    set name "scan_lockup_${chain}_${number}"
    set latch [odb::dbInst_create $block [$db findMaster $latch_master] $name]
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] "${name}_tie"]
    set tie_net [odb::dbNet_create $block "${name}_reset_n"]
    set out_net [odb::dbNet_create $block "${name}_q"]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm D] connect $data
    [$latch findITerm GATE_N] connect $clock
    [$latch findITerm Q] connect $out_net
    lassign [centre $near] x y
    place_near $latch $x $y
    place_near $tie $x $y
    return $out_net
}

# The scan output joins the tributary pad through a mux on test_mode, which
# stands wherever synthesis folded the tied-off scan_out wire into the logic.
proc scan::exit_mux {chain port data test_mode} {
    variable mux_master
    set block [block]
    set pad_net [pad_net $port c2p]
    set pad_iterm ""
    foreach iterm [$pad_net getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { set pad_iterm $iterm }
    }
    set mux [odb::dbInst_create $block [[ord::get_db] findMaster $mux_master] "scan_out_mux_$chain"]
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $pad_iterm disconnect
    [$mux findITerm A0] connect $pad_net
    [$mux findITerm A1] connect $data
    [$mux findITerm S]  connect $test_mode
    [$mux findITerm X]  connect $out_net
    $pad_iterm connect $out_net

    # Beside the core edge nearest the pad
    set core [$block getCoreArea]
    set pad_box [[$pad_iterm getInst] getBBox]
    set inset [ord::microns_to_dbu 4.0]
    set y [expr {max([$core yMin], min([$core yMax] - $inset, ([$pad_box yMin] + [$pad_box yMax]) / 2))}]
    place_near $mux [expr {[$core xMax] - $inset}] $y
    return $mux
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc scan::stitch {} {
    variable chains
    set block [block]

    set scan_enable [pad_net scan_en p2c]
    set test_mode [pad_net test_mode p2c]

    # Scan flip-flops, enable connected
    set flops {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
        [$inst findITerm SCE] connect $scan_enable
        lappend flops $inst
    }
    set total [llength $flops]
    if {$total < $chains} { utl::error FLW 303 "only $total scan flip-flops" }

    # Every chain enters on a modem pad, so each starts with a share of the
    # modem-clock flip-flops, or its first path would cross into core_clk.
    set entry {}
    set rest {}
    foreach inst $flops {
        lassign [centre $inst] x y
        if {[domain [[$inst findITerm CLK] getNet]] eq "modem"} {
            lappend entry [list $y $inst]
        } else {
            lappend rest [list $y $inst]
        }
    }
    set entry [lmap item [lsort -integer -index 0 $entry] { lindex $item 1 }]
    set rest [lmap item [lsort -integer -index 0 $rest] { lindex $item 1 }]
    if {[llength $entry] < $chains} { utl::error FLW 305 "only [llength $entry] modem-clock flip-flops" }

    # Bands from south to north, equal in length, chain 0 the southmost
    set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
    set entry_start 0
    set rest_start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set entry_end [expr {($chain + 1) * [llength $entry] / $chains}]
        set length [expr {($chain + 1) * $total / $chains - $chain * $total / $chains}]
        set rest_end [expr {$rest_start + $length - ($entry_end - $entry_start)}]
        set members [order [concat [lrange $entry $entry_start [expr {$entry_end - 1}]] \
                                   [lrange $rest $rest_start [expr {$rest_end - 1}]]]]
        set entry_start $entry_end
        set rest_start $rest_end

        set data [pad_net "modem_data\[$chain\]" p2c]
        set previous_clock ""
        set previous_domain ""
        set latches 0
        foreach inst $members {
            set clock [[$inst findITerm CLK] getNet]
            set domain [domain $clock]
            if {$previous_domain ne "" && $domain ne $previous_domain} {
                set data [lockup $chain $latches $data $previous_clock $inst]
                puts $report "chain $chain lockup $latches: $previous_domain -> $domain"
                incr latches
            }
            [$inst findITerm SCD] connect $data
            set data [output_net $inst Q]
            set previous_clock $clock
            set previous_domain $domain
        }
        set port "trib_data\[[expr {12 - 4 * $chain}]\]"
        exit_mux $chain $port $data $test_mode
        puts $report "chain $chain: modem_data\[$chain\] -> $port, [llength $members] flip-flops, $latches lockup latches, last [[lindex $members end] getName]"
        utl::info FLW 304 "chain $chain: [llength $members] flip-flops, $latches lockup latches, exit $port"
    }
    close $report
}

scan::stitch

# Supplies of the latches, ties and muxes, and of the placer's buffers
global_connect

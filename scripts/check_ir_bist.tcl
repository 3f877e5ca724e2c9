# ============================================================================
# check_ir_bist.tcl
# Static IR drop with all banks accessed every cycle
# ============================================================================
#
# openroad -exit scripts/check_ir_bist.tcl with IR_ODB, IR_OUT and optionally
# IR_SPEF, IR_TREE, IR_SDC, IR_ACTIVITY, IR_PADS, IR_LIMITS

source [file join [file dirname [info script]] config_libs.tcl]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc fail {message} {
    puts "FAIL  ir bist: $message"
    exit 1
}

set database   [setting IR_ODB ""]
set spef       [setting IR_SPEF ""]
set sdc        [setting IR_SDC flow/cru_chip_bist.sdc]
set out        [setting IR_OUT build/post_route/ir_bist]
set limits     [setting IR_LIMITS signoff/cru_chip.limits.toml]
set activity   [setting IR_ACTIVITY 0.1]
set supply     [setting IR_SUPPLY_V 1.2]
set nets       [setting IR_NETS "VDD VSS"]

if {![file readable $database]} { fail "no database '$database'" }
file mkdir $out
if {$spef ne "" && ![file readable $spef]} { fail "no parasitics '$spef'" }

# The limits file's bar, in percent of the supply
set handle [open $limits]
set text [read $handle]
close $handle
if {![regexp {\[limits\][^\[]*?\mir_drop_pct\s*=\s*([0-9.]+)} $text -> limit_pct]} {
    fail "$limits has no ir_drop_pct under \[limits\]"
}

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------
foreach library [config_libs typ] {
    read_liberty $library
}
read_db $database
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built [setting IR_TREE 0]
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
read_sdc $sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
puts "parasitics: [expr {$spef eq "" ? "placement estimates" : $spef}]"

# ----------------------------------------------------------------------------
# Macro power during BIST
# ----------------------------------------------------------------------------
# The macro's access energy sits on the rising edge of its clock pin, chosen
# by the enables. A write costs more than a read, so every bank is taken to
# write through its BIST port in every cycle while the functional port idles.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 8} { fail "[llength $macros] macros, expected 8" }
foreach inst $macros {
    set name [$inst getName]
    foreach {pin duty} {A_BIST_MEN 1 A_BIST_WEN 1 A_BIST_REN 0 A_MEN 0 A_WEN 0 A_REN 0} {
        set_power_activity -pins [get_pins $name/$pin] -activity 0 -duty $duty
    }
}

# A global activity overrides every pin's own, so the macros' figures are
# taken first and handed to the grid analysis as fixed powers.
set scene [sta::cmd_scene]
set macro_power 0.0
set macro_figures {}
foreach inst $macros {
    set figure [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]
    lappend macro_figures $figure
    set macro_power [expr {$macro_power + $figure}]
}

# ----------------------------------------------------------------------------
# Logic power at the default activity
# ----------------------------------------------------------------------------
# Every net other than a clock toggles in the given share of core_clk cycles.
set_power_activity -global -activity $activity -duty 0.5

set logic_power 0.0
set pads {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad]} {
        lappend pads $inst
        continue
    }
    if {[$master isBlock] || [$master getType] eq "COVER"} continue
    set logic_power [expr {$logic_power + [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]}]
}
# Pads draw on the I/O supply and are left out of the core grid, as in sign-off.
foreach inst $pads {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
}
foreach inst $macros figure $macro_figures {
    set_pdnsim_inst_power -inst [$inst getName] -power $figure
}
if {$macro_power <= 0.0 || $logic_power <= 0.0} { fail "no power: macros $macro_power W, logic $logic_power W" }
puts [format "power: macros %.2f mW (%.2f mW each, a write every cycle), logic %.2f mW (activity %.2f), core %.2f mW" \
          [expr {$macro_power * 1e3}] [expr {$macro_power * 1e3 / [llength $macros]}] \
          [expr {$logic_power * 1e3}] $activity [expr {($macro_power + $logic_power) * 1e3}]]

# ----------------------------------------------------------------------------
# Sources on the supply pads
# ----------------------------------------------------------------------------
# The grid's own terminals cover every strap, so they are replaced in this
# session by the core rail of each of the net's pads on its top layer.
proc place_box {inst box} {
    set matrix [dict get {
        R0 {1 0 0 1} R90 {0 -1 1 0} R180 {-1 0 0 -1} R270 {0 1 -1 0}
        MY {-1 0 0 1} MX {1 0 0 -1} MXR90 {0 1 1 0} MYR90 {0 -1 -1 0}
    } [$inst getOrient]]
    lassign $matrix a b c d
    lassign [$inst getOrigin] x0 y0
    set xs {}
    set ys {}
    foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        lappend xs [expr {$a * $x + $b * $y + $x0}]
        lappend ys [expr {$c * $x + $d * $y + $y0}]
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                 [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Each net in turn, fed from its own pads
set failed 0
set worst_percent 0.0
foreach net_name $nets {
    set pad_master [dict get {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} $net_name]
    set nominal [expr {$net_name eq "VSS" ? 0.0 : $supply}]

    set net [$block findNet $net_name]
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} { fail "$net_name has [llength $bterms] terminals" }
    set bterm [lindex $bterms 0]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }

    set feeds [setting IR_PADS ""]
    set fed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $pad_master} continue
        if {$feeds ne "" && [$inst getName] ni $feeds} continue
        set iterm ""
        foreach candidate [$inst getITerms] {
            if {[$candidate getNet] ne "NULL" && [[$candidate getNet] getName] eq $net_name} { set iterm $candidate }
        }
        if {$iterm eq ""} { fail "[$inst getName] has no pin on $net_name" }

        # The rail runs across the pad, so the boxes at the pad's outer edge,
        # which join the bond pad, are not part of the ring.
        # The VSS pad's TopMetal2 reaches only the bond pad, so the rail is
        # taken on the highest layer that has a box in the ring's half.
        set top ""
        set boxes {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$box yMin] <= [[$inst getMaster] getHeight] / 2} continue
                if {$top eq "" || [$layer getRoutingLevel] > [$top getRoutingLevel]} {
                    set top $layer
                    set boxes {}
                }
                if {$layer eq $top} { lappend boxes $box }
            }
        }
        if {![llength $boxes]} { fail "[$inst getName] has no rail on its top layer" }
        foreach box $boxes {
            lassign [place_box $inst $box] x1 y1 x2 y2
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $top $x1 $y1 $x2 $y2
            $bpin setPlacementStatus FIRM
            puts [format "source %-20s %s %.2f %.2f %.2f %.2f" [$inst getName] [$top getName] \
                      [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]]
        }
        incr fed
    }
    if {!$fed} { fail "no $pad_master pad to feed $net_name" }
    if {$feeds ne "" && $fed != [llength $feeds]} { fail "IR_PADS names [llength $feeds] pads, $fed of them $pad_master" }

    # ----------------------------------------------------------------------------
    # Static drop
    # ----------------------------------------------------------------------------
    set_pdnsim_net_voltage -net $net_name -voltage $nominal
    utl::teeStringBegin
    analyze_power_grid -net $net_name -source_type FULL -enable_em \
        -em_outfile $out/$net_name.current.csv -voltage_file $out/$net_name.voltage.csv \
        -error_file $out/$net_name.errors.rpt
    set report [utl::teeStringEnd]
    if {![regexp {Worstcase IR drop:\s*([-0-9.eE+]+)\s*V} $report -> tool_drop]} {
        fail "no worst-case drop in the analyzer's report"
    }

    # The lowest voltage at any cell or macro pin, from the analyzer's file
    set handle [open $out/$net_name.voltage.csv]
    gets $handle header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        fail "unexpected header in $out/$net_name.voltage.csv: $header"
    }
    # A ground net rises from 0 V, a power net falls from the supply.
    set worst_drop 0.0
    set lowest_at ""
    set pins 0
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            fail "cannot read '$line' in $out/$net_name.voltage.csv"
        }
        incr pins
        set pin_drop [expr {abs([lindex $fields 5] - $nominal)}]
        if {$pin_drop > $worst_drop} {
            set worst_drop $pin_drop
            set lowest_at "[lindex $fields 0]/[lindex $fields 1]"
        }
    }
    close $handle
    if {!$pins} { fail "no pins in $out/$net_name.voltage.csv" }

    set drop [expr {max($worst_drop, $tool_drop)}]
    set percent [expr {100.0 * $drop / $supply}]
    set worst_percent [expr {max($worst_percent, $percent)}]
    puts [format "ir bist: %d pads feed %s, worst drop %.1f mV (%.2f %% of %.2f V) at %s, limit %.1f %%" \
              $fed $net_name [expr {$drop * 1e3}] $percent $supply $lowest_at $limit_pct]
    if {$percent > $limit_pct} {
        puts [format "FAIL  ir bist: %s drop %.2f %% above %.1f %%" $net_name $percent $limit_pct]
        incr failed
    }
}
if {$failed} { exit 1 }
puts [format "ir bist: PASS %.2f %%" $worst_percent]

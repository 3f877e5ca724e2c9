# ============================================================================
# report_placed.tcl
# Timing per mode at one corner, area and cell counts
# ============================================================================
#
# openroad -exit flow/report_placed.tcl with REPORT_ODB, REPORT_DIR and
# REPORT_MODE, one session a mode; REPORT_CORNER, REPORT_TREE and
# REPORT_ROUTED are optional

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "slow"}]
if {$corner eq "fast"} {
    read_liberty $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $platform_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
    read_liberty $sram_lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib
} else {
    read_liberty $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $platform_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    read_liberty $sram_lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(REPORT_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
file mkdir $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set counts [dict create]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set kind [string tolower [$master getType]]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match CORE* [$master getType]]} {
        set cell_area [expr {$cell_area + $area}]
        if {[$master findMTerm SCD] ne "NULL"} {
            set kind "scan flip-flop"
        } elseif {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_dly* [$master getName]]} {
            set kind buffer
        } elseif {[string match sg13g2_inv* [$master getName]]} {
            set kind inverter
        } elseif {[string match sg13g2_tie* [$master getName]]} {
            set kind tie
        } else {
            set kind logic
        }
    }
    dict incr counts $kind
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set mode $::env(REPORT_MODE)
set summary [open $::env(REPORT_DIR)/summary_${mode}_$corner.txt w]
puts $summary [format "%-24s %12.0f um2" "core area" $core_area]
puts $summary [format "%-24s %12.0f um2" "standard cell area" $cell_area]
puts $summary [format "%-24s %12.0f um2" "macro area" $macro_area]
puts $summary [format "%-24s %12.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
dict for {kind count} $counts {
    puts $summary [format "%-24s %12d" $kind $count]
}

# ----------------------------------------------------------------------------
# Timing per mode, ideal clocks, placement parasitics
# ----------------------------------------------------------------------------
# Clocks are propagated once the tree is built
set ::clock_tree_built [expr {[info exists ::env(REPORT_TREE)] && $::env(REPORT_TREE)}]
read_sdc flow/cru_chip_$mode.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
# Global route parasitics once the routes exist
if {[info exists ::env(REPORT_ROUTED)] && $::env(REPORT_ROUTED)} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts $summary [format "%-24s WNS %8.3f ns  TNS %10.3f ns  hold %8.3f ns" "$corner $mode" \
    [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $::env(REPORT_DIR)/setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 5 > $::env(REPORT_DIR)/hold_${mode}_$corner.rpt
close $summary
puts [exec cat $::env(REPORT_DIR)/summary_${mode}_$corner.txt]

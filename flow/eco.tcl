# ============================================================================
# eco.tcl
# One repair round on the routed database
# ============================================================================
#
# Run through the flow's make run target in the eco variant by flow/eco.sh.
# ECO_IN names the round's input database in the results folder, whose
# SPEF flow/eco_extract.tcl wrote in a session of its own, and ECO_OUT the
# database that the round writes. Only the nets that the round changes are
# routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN).odb $::env(ECO_IN).sdc

set ::clock_tree_built 1
source $::env(CRU_FLOW_SDC)
set_propagated_clock [all_clocks]

# Extraction rewrites the wires that it reads and drops the router's
# patches, so this session never extracts: it reads the round's SPEF.
set stem $::env(RESULTS_DIR)/$::env(ECO_IN)
read_spef -corner slow ${stem}_slow.spef
read_spef -corner fast ${stem}_fast.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Placement and connections before repair
# ----------------------------------------------------------------------------

set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# Sign-off holds every register clock pin to 150 ps of slew at the typical
# corner, which the flow's corners do not load. flow/eco_clock_slew.tcl lists
# the pins that pass 140 ps there, and flow/eco_clock_fix.tcl sizes their
# drivers up or gives them a buffer of their own.
source $::env(PROJECT_DIR)/flow/eco_clock_fix.tcl
eco_clock_fix ${stem}_clock_pins.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# test_mode is held at 0 by case analysis in the flow, and the resizer leaves
# a constant net alone, so its tree is repaired with the case lifted. Old
# antenna diodes stay: removing an instance made the router crash when it
# placed new diodes (r07's first ECO runs, SIGSEGV in
# RepairAntennas::setDiodeLoc).
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 25 -cap_margin 25 -verbose
# Nets that repair_design leaves over the limits get a buffer at their
# driver (flow/eco_slew_fix.tcl).
source $::env(PROJECT_DIR)/flow/eco_slew_fix.tcl
eco_slew_fix
set_case_analysis 0 [get_ports test_mode]

repair_timing -setup -setup_margin 0.2 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Hold in the shift-mode view (flow/eco_shift.tcl), where the modem and SPI
# registers take core_clk, on the round's extracted parasitics. The view
# stays for the rest of the session, in which only repair_design follows,
# which judges slew, capacitance and fanout.
source $::env(PROJECT_DIR)/flow/eco_shift.tcl
eco_shift_view
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# The nets that repair adds have no extracted parasitics, and the resizer
# sees them without wires (EST-0027): r06's new test_mode tree and fanout
# buffers ended at up to 3.3 ns of slew and 377 fF. Placement estimates give
# them a second repair.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20 -verbose
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Legalization of the new and resized cells
# ----------------------------------------------------------------------------

# Cells that the round left alone are locked, so that only new and resized
# cells move and the rest of the routing stays valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name]} continue
    if {[lindex [dict get $placed_before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(ECO_OUT).rpt

# The diodes that antenna repair adds are legalized with the rest still
# locked, and count as new cells below.
repair_antennas -iterations 5 -ratio_margin 30
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

set changed_insts [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne $now} {
        dict set changed_insts $name 1
    }
}

# A cell beside a new or moved one can lose the access point that its
# routed pins use, and the router then stops (DRT-1231, r07's base in the
# first incremental round, beside new antenna diodes). The nets of those neighbours are routed again
# too: cells in the same row within 2 um.
set neighbour_gap [ord::microns_to_dbu 2.0]
set row_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} continue
    dict lappend row_cells [[$inst getBBox] yMin] $inst
}
set neighbours [dict create]
foreach name [dict keys $changed_insts] {
    set box [[$block findInst $name] getBBox]
    if {![dict exists $row_cells [$box yMin]]} continue
    foreach other [dict get $row_cells [$box yMin]] {
        set other_box [$other getBBox]
        if {[$other_box xMax] + $neighbour_gap < [$box xMin] || [$other_box xMin] - $neighbour_gap > [$box xMax]} continue
        dict set neighbours [$other getName] 1
    }
}

proc destroy_wires {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            set inst_name [[$iterm getInst] getName]
            if {[dict exists $changed_insts $inst_name] || [dict exists $neighbours $inst_name]} { set touched 1; break }
        }
    }
    if {!$touched} continue
    destroy_wires $net
    incr rerouted
}
puts "eco: [dict size $changed_insts] cells new, resized or moved, [dict size $neighbours] beside them,\
    $rerouted nets to route again"

# ----------------------------------------------------------------------------
# Routing, fill and supplies
# ----------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUT)_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]

# Should a pin still lack an access point, the router names it only in the
# log. Its cell's nets are then routed again as well, up to three times.
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} break
    after 2000
    set handle [open $log_file]
    set log [read $handle]
    close $handle
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {$attempt >= 3 || ![string match *DRT-1231* $message] || [llength $pins] == 0} {
        error $message
    }
    set pin [lindex $pins end]
    set inst [$block findInst [file dirname $pin]]
    puts "eco: no access point at $pin, routing the nets of [$inst getName] again"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { destroy_wires $net }
    }
}

# Rerouted long nets can break the antenna rules again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_OUT)_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
# The round changes no constraint, and this session ends in the shift-mode
# view, which a written SDC would carry into the next round (r13's second
# extraction found both test clock mux inputs disabled): the round's SDC is
# its input's.
file copy -force $::env(RESULTS_DIR)/$::env(ECO_IN).sdc $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc

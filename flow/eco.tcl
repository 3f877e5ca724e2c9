# ============================================================================
# eco.tcl
# Timing repair on the routed database
# ============================================================================
#
# Run through the flow's make run target in the eco variant, whose results
# folder holds 5_eco_in.odb and 5_eco_in.sdc copied from the routed base run.
# Writes 6_1_fill.odb and 6_1_fill.sdc there for the flow's final report.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc

set ::clock_tree_built 1
source $::env(CRU_FLOW_SDC)
set_propagated_clock [all_clocks]

# The flow SDC's minimum delay from the modem and SPI inputs reaches only the
# data pins. Each scan chain enters on a modem_data pin through the first
# flop's scan data pin, which shift mode clocks from core_clk as late as the
# rest, so the ECO stage holds those pins to the same bound (r06 at sign-off:
# -0.474 ns of hold at modem_data[3] to u_modem_if/data_q[6]/SCD).
set_min_delay 3.0 -from [get_ports {modem_data[*] modem_sof modem_valid spi_mosi spi_cs_n}] \
    -to [get_pins -hierarchical */SCD]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

# The kit's extraction rules are nominal only. Setup is repaired against
# 1.12 times the extracted capacitance at the slow corner and hold against
# 0.88 times it at the fast corner, the spread that sign-off applies.
proc eco_extract {stem} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor 1.12 -gndc_factor 1.12
    write_spef $::env(RESULTS_DIR)/${stem}_slow.spef
    adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
    write_spef $::env(RESULTS_DIR)/${stem}_fast.spef
    read_spef -corner slow $::env(RESULTS_DIR)/${stem}_slow.spef
    read_spef -corner fast $::env(RESULTS_DIR)/${stem}_fast.spef
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -group_path_count 3 -digits 3
}

define_process_corner -ext_model_index 0 X
eco_extract 5_eco_in

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# test_mode is held at 0 by case analysis in the flow, and the resizer leaves
# a constant net alone. The base flow now buffers it after placement (flow/
# post_resize.tcl), and the stage repairs it with its case analysis lifted,
# which gives a base without that tree (r05: 541 pins, 7.07 ns of slew
# against 2.51) a tree here. Its old diodes stay: removing an instance made
# the router crash when it placed new diodes (r07's first ECO runs, SIGSEGV
# in RepairAntennas::setDiodeLoc, also with the removal ahead of global
# routing; the same run without the removal passed).
unset_case_analysis [get_ports test_mode]

# Long nets that placement estimates left on single-drive cells miss their
# slew and capacitance limits once extracted, and carry the worst paths.
# The margins allow for the longer wires of the reroute below and its new
# diodes (r05 repaired at 10% and read up to 361 fF against 300 at sign-off).
repair_design -slew_margin 25 -cap_margin 25 -verbose
set_case_analysis 0 [get_ports test_mode]

# The routed wires move a little in the reroute below, which took r06's worst
# setup path from its repaired margin to -0.035 ns at sign-off.
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# The nets that repair adds have no extracted parasitics, and the resizer
# sees them without wires (EST-0027): r06's new test_mode tree and fanout
# buffers ended at up to 3.3 ns of slew and 377 fF. Placement estimates for
# every net give them a second repair.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20 -verbose
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement -verbose

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ----------------------------------------------------------------------------
# Routing, fill and supplies
# ----------------------------------------------------------------------------

# The router cannot take up its own wires again around the moved cells and
# the off-grid macro and pad pins (DRT-1010, slanted segments), so every
# signal net is routed afresh from its global routes, with the same antenna
# margin as the flow.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rules again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Extraction drops the router's patches from the wires, so the database is
# written first (r05 lost them and read 9,490 minimum-area markers). There is
# no second extraction here: adjust_rc's factors compound within a session,
# and r06's second one read 1.4255 and 1.0 times the nominal capacitance at
# slow and fast (-1.650 ns, where a fresh session reads the routed result).
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# ============================================================================
# eco_extract.tcl
# Extraction and electrical check of an ECO round
# ============================================================================
#
# Run through the flow's make run target in the eco variant, with ECO_DB
# naming a database in its results folder (no extension). Writes the
# nominal, slow and fast SPEF beside it and prints one line of counts that
# flow/eco.sh reads.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB).odb $::env(ECO_DB).sdc

set ::clock_tree_built 1
source $::env(CRU_FLOW_SDC)
set_propagated_clock [all_clocks]

set stem $::env(RESULTS_DIR)/$::env(ECO_DB)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit's extraction rules are nominal only. Sign-off applies 1.12 times
# the capacitance at the slow corner and 0.88 times it at the fast corner.
# adjust_rc compounds within a session, hence the ratio for the fast one.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${stem}_nom.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef ${stem}_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef ${stem}_fast.spef

read_spef -corner slow ${stem}_slow.spef
read_spef -corner fast ${stem}_fast.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3

# The violators are read by flow/eco_checks.tcl, which leaves out the
# output pads' outside pins.
source $::env(PROJECT_DIR)/flow/eco_checks.tcl

proc count_misses {check heading} {
    set misses 0
    foreach violator [eco_violators $check $heading] {
        lassign $violator pin limit value
        # Sign-off counts fanout without antenna diodes, as here.
        if {$check eq "-max_fanout" && [fanout_without_diodes $pin] <= $limit} continue
        incr misses
    }
    return $misses
}

proc fanout_without_diodes {pin} {
    set net [get_nets -of_objects [get_pins $pin]]
    set loads 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_property [get_cells -of_objects $load] ref_name] ne "sg13g2_antennanp"} { incr loads }
    }
    return $loads
}

# test_mode's tree is checked like any other net.
unset_case_analysis [get_ports test_mode]
set slew_misses   [count_misses -max_slew "max slew"]
set cap_misses    [count_misses -max_capacitance "max capacitance"]
set fanout_misses [count_misses -max_fanout "max fanout"]
set_case_analysis 0 [get_ports test_mode]

set setup [worst_slack -max]
set hold  [worst_slack -min]

# Hold in the shift-mode view (flow/eco_shift.tcl), which flow/eco.tcl
# repairs. The view stays to the end of the session.
source $::env(PROJECT_DIR)/flow/eco_shift.tcl
eco_shift_view
set shift_hold [worst_slack -min]
report_checks -path_delay min -group_path_count 3 -digits 3

puts [format "eco_extract: %s setup %.3f hold %.3f slew %d capacitance %d fanout %d shift_hold %.3f" \
    $::env(ECO_DB) $setup $hold $slew_misses $cap_misses $fanout_misses $shift_hold]

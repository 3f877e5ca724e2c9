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

# The tributary and level output pads drive the board's 10 pF, beyond their
# Liberty limits, which sign-off replaces by their delay tables. Their outside
# pins are left out of the counts.
# The report is read through sta's string redirect. with_output_to_variable
# captured nothing inside a procedure (tried on a two-gate design), so that
# every count read 0 up to revision 1.1's release run. The report without
# -violators must hold its heading, which shows that the capture works; a
# violator line that is not read stops the round.
proc check_report {check violators} {
    sta::redirect_string_begin
    if {$violators} {
        report_check_types $check -violators -digits 3
    } else {
        report_check_types $check -digits 3
    }
    return [sta::redirect_string_end]
}

proc count_misses {check heading} {
    if {[string first $heading [check_report $check 0]] < 0} {
        error "eco_extract: report_check_types $check gave no '$heading' section"
    }
    set misses 0
    foreach line [split [check_report $check 1] "\n"] {
        if {![string match "*(VIOLATED)*" $line]} continue
        # PIN LIMIT VALUE SLACK, where a fanout line may have no slack
        if {![regexp {^(\S+)(?:\s+-?[0-9.]+){2,3}\s+\(VIOLATED\)} $line -> pin]} {
            error "eco_extract: cannot read the line '$line'"
        }
        if {[string match */pad $pin]} continue
        # Sign-off counts fanout without antenna diodes, as here.
        if {$check eq "-max_fanout" && [fanout_without_diodes $pin] <= [lindex $line 1]} continue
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

# ============================================================================
# post_resize.tcl
# Buffer tree for test_mode after the placement's design repair
# ============================================================================
#
# POST_RESIZE_TCL hook. test_mode is held at 0 by case analysis in the flow,
# and the resizer leaves a constant net alone, so without this its pad drove
# every test mux and clock gate's test enable over one net, and antenna
# repair later hung hundreds of diodes on it (r05: 541 pins, 7.07 ns of slew
# against 2.51 ns at sign-off). Lifting the case analysis for one more design
# repair gives the net a tree like any other. The scan enable needs nothing
# here: the flow leaves it free.

unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]

set test_mode_net [[[[ord::get_db_block] findInst u_pad_test_mode] findITerm p2c] getNet]
puts "post_resize: [$test_mode_net getName] drives [expr {[llength [$test_mode_net getITerms]] - 1}] pins"

# ============================================================================
# eco_clock_slew.tcl
# Clock pins over the slew bound at typical
# ============================================================================
#
# Run through the flow's make run target by flow/eco.sh, with ECO_DB naming
# a database whose nominal SPEF flow/eco_extract.tcl wrote. Lists the leaf
# drivers of the clock pins over the bound, for the next round to size up.

foreach lib $::env(TYP_LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$::env(ECO_DB).odb

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/cru_chip_func.sdc
set_propagated_clock [all_clocks]
sta::set_path_divider /
read_spef $::env(RESULTS_DIR)/$::env(ECO_DB)_nom.spef

# Sign-off's bound is 150 ps; 10 ps is kept for the next reroute. A lower
# bound (ECO_CLOCK_SLEW_BOUND) shows that the check finds clock pins.
set bound 0.140
if {[info exists ::env(ECO_CLOCK_SLEW_BOUND)]} { set bound $::env(ECO_CLOCK_SLEW_BOUND) }
set clock_pins [dict create]
foreach pin [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical */A_CLK]] {
    dict set clock_pins [get_full_name $pin] $pin
}
set clock_pins [dict values $clock_pins]
set drivers [dict create]
set pins 0
set worst 0.0
foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
    if {$slew <= $bound} continue
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
    puts [format "eco_clock_slew: %s %.3f ns" [get_full_name $pin] $slew]
    incr pins
}
puts [format "eco_clock_slew: worst %.3f ns over %d clock pins" $worst [llength $clock_pins]]

set handle [open $::env(RESULTS_DIR)/$::env(ECO_DB)_clock_drivers.txt w]
puts $handle [join [dict keys $drivers] "\n"]
close $handle
puts "eco_clock_slew: $::env(ECO_DB) clock pins $pins drivers [dict size $drivers]"

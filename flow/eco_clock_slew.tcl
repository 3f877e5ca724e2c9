# ============================================================================
# eco_clock_slew.tcl
# Clock pins over the slew bound at typical
# ============================================================================
#
# Run through the flow's make run target by flow/eco.sh, with ECO_DB naming
# a database whose nominal SPEF flow/eco_extract.tcl wrote. Lists the
# register clock pins over the bound for flow/eco_clock_fix.tcl.

foreach lib $::env(TYP_LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$::env(ECO_DB).odb

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/cru_chip_func.sdc
set_propagated_clock [all_clocks]
sta::set_path_divider /
read_spef $::env(RESULTS_DIR)/$::env(ECO_DB)_nom.spef

# Sign-off's bound is 150 ps on register clock pins; 10 ps is kept for the
# next reroute. A lower bound (ECO_CLOCK_SLEW_BOUND) shows that the check
# finds clock pins. The SRAMs' clock pins are reported but not bound:
# sign-off's clocks check passed r07's at 0.21 to 0.23 ns (150.12 ps worst),
# and their Liberty limit is judged by the electrical check.
set bound 0.140
if {[info exists ::env(ECO_CLOCK_SLEW_BOUND)]} { set bound $::env(ECO_CLOCK_SLEW_BOUND) }
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    dict set clock_pins [get_full_name $pin] $pin
}
set clock_pins [dict values $clock_pins]
foreach pin [get_pins -quiet -hierarchical */A_CLK] {
    puts [format "eco_clock_slew: macro %s %.3f ns" [get_full_name $pin] [get_property $pin slew_max]]
}

# A driver that has a larger size is sized up; the pins of one that has
# none are listed by net, for a buffer of their own.
set lines {}
set split [dict create]
set sized [dict create]
set pins 0
set worst 0.0
foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
    if {$slew <= $bound} continue
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        error "eco_clock_slew: [get_full_name $net] has [llength $drivers] drivers"
    }
    set driver [get_cells -of_objects [lindex $drivers 0]]
    set master [get_property $driver ref_name]
    set larger 0
    if {[regexp {^(sg13g2_[a-z]+)_([0-9]+)$} $master -> family size]} {
        foreach step {2 4 8 16} {
            if {$step > $size && [get_lib_cells -quiet */${family}_$step] ne ""} { set larger 1 }
        }
    }
    if {$larger} {
        dict set sized [get_full_name $driver] 1
    } else {
        dict lappend split [get_full_name $net] [get_full_name $pin]
    }
    puts [format "eco_clock_slew: %s %.3f ns (%s %s)" [get_full_name $pin] $slew [get_full_name $driver] $master]
    incr pins
}
puts [format "eco_clock_slew: worst %.3f ns over %d register clock pins" $worst [llength $clock_pins]]

foreach name [dict keys $sized] { lappend lines "size $name" }
dict for {net members} $split { lappend lines "split $net [join $members { }]" }
set handle [open $::env(RESULTS_DIR)/$::env(ECO_DB)_clock_pins.txt w]
puts $handle [join $lines "\n"]
close $handle
puts "eco_clock_slew: $::env(ECO_DB) clock pins $pins drivers [dict size $sized] nets [dict size $split]"

# ============================================================================
# write_views.tcl
# Hand-off views of the chip, one corner a session
# ============================================================================

# Settings come from the environment, as mk/finish.mk passes them.

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    utl::error FLW 501 "write_views: $name is not set"
}

set design  cru_chip
set out     [setting VIEWS_OUT]
set kind    [setting VIEWS_KIND]
set stage   [setting VIEWS_STAGE final]
if {$kind ni {abstract sdc corner}} { utl::error FLW 507 "write_views: unknown VIEWS_KIND $kind" }
if {$stage ni {final placed}} { utl::error FLW 508 "write_views: unknown VIEWS_STAGE $stage" }
file mkdir $out

# ============================================================================
# Libraries and database
# ============================================================================

# Only this session's corner is loaded. With several corners loaded, the
# fast model took the slow corner's clock-to-output.
foreach lib [setting VIEWS_LIBS] { read_liberty $lib }
read_db [setting VIEWS_ODB]

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$stage eq "final" && !$routed} {
    utl::error FLW 502 "write_views: [setting VIEWS_ODB] has no signal wires, so it is not routed"
}

# ============================================================================
# Abstract and netlist
# ============================================================================

if {$kind eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef

    # Fill, decap, tap and pad-ring spacers carry no function
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signal 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
            }
            set type [$master getType]
            if {[string match CORE_SPACER $type] || [string match CORE_WELLTAP $type] \
                    || [string match ENDCAP* $type] || [string match PAD_SPACER $type] \
                    || (!$signal && [get_lib_cells -quiet */[$master getName]] eq "")} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out/$design.v
    utl::info FLW 503 "write_views: $out/$design.lef and $out/$design.v"
    exit
}

# ============================================================================
# Constraints
# ============================================================================

# A mode's constraints as OpenSTA resolves them, so that the written SDC
# needs none of the project's helper procedures
if {$kind eq "sdc"} {
    set mode [setting VIEWS_MODE]
    read_sdc [setting VIEWS_SDC]
    write_sdc -no_timestamp $out/${design}_$mode.sdc
    utl::info FLW 506 "write_views: $out/${design}_$mode.sdc"
    exit
}

# ============================================================================
# Corner views: parasitics and timing model
# ============================================================================

# The timing model must hold the chip's own pins, so the board's driving
# cell is left out. write_timing_model otherwise adds the driver's delay to
# every input arc.
set corner [setting VIEWS_CORNER]
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
read_sdc [setting VIEWS_SDC]
rename set_driving_cell {}
rename board_driving_cell set_driving_cell

if {$stage eq "final"} {
    set_propagated_clock [all_clocks]
    if {[setting VIEWS_SPEF none] ne "none"} {
        read_spef [setting VIEWS_SPEF]
        file copy -force [setting VIEWS_SPEF] $out/${design}_$corner.spef
    } else {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file [setting VIEWS_RCX]
        write_spef $out/${design}_$corner.spef
        read_spef $out/${design}_$corner.spef
    }
} else {
    # A placed database has neither a clock tree nor wires, so clocks stay
    # ideal, wires are estimated from placement, and no SPEF is written.
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    utl::warn FLW 504 "write_views: $stage database, estimated parasitics and no SPEF"
}

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
report_worst_slack -max
report_worst_slack -min
utl::info FLW 505 "write_views: timing model of $corner in $out/${design}_$corner.lib"

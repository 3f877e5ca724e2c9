# ============================================================================
# eco_checks.tcl
# Electrical violators as the timer reports them, for the ECO stage
# ============================================================================
#
# Sourced by flow/eco_extract.tcl, which counts the violators of a round's
# database, and by flow/eco_slew_fix.tcl, which buffers the nets that
# repair_design leaves. The report is read through sta's string redirect:
# with_output_to_variable captured nothing inside a procedure (tried on a
# two-gate design), so that every count read 0 up to revision 1.1's release
# run. The report without -violators must hold its heading, which shows that
# the capture works; a violator line that is not read stops the round.

proc eco_check_report {check violators} {
    sta::redirect_string_begin
    if {$violators} {
        report_check_types $check -violators -digits 3
    } else {
        report_check_types $check -digits 3
    }
    return [sta::redirect_string_end]
}

# The pins that violate CHECK (-max_slew, -max_capacitance or -max_fanout),
# each as {PIN LIMIT VALUE}. The tributary and level output pads drive the
# board's 10 pF, beyond their Liberty limits, which sign-off replaces by
# their delay tables: their outside pins are left out.
proc eco_violators {check heading} {
    if {[string first $heading [eco_check_report $check 0]] < 0} {
        error "eco: report_check_types $check gave no '$heading' section"
    }
    set violators {}
    foreach line [split [eco_check_report $check 1] "\n"] {
        if {![string match "*(VIOLATED)*" $line]} continue
        # PIN LIMIT VALUE SLACK, where a fanout line may have no slack
        if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)(?:\s+-?[0-9.]+)?\s+\(VIOLATED\)} $line -> pin limit value]} {
            error "eco: cannot read the line '$line'"
        }
        if {[string match */pad $pin]} continue
        lappend violators [list $pin $limit $value]
    }
    return $violators
}

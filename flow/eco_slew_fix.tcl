# ============================================================================
# eco_slew_fix.tcl
# Signal nets that repair_design leaves over the slew or capacitance limit
# ============================================================================
#
# Sourced by flow/eco.tcl after repair_design, on the round's extracted
# parasitics. r12's routed base had two nets from es_ctrl into bank 3's
# address register, 390 um long, driven by a nand3_1 (u_core/u_es_ctrl/
# _11834_: 4.12 ns and 305 fF at the slow corner) and a nor4_2 (_11857_:
# 3.72 ns). repair_design found them in each of r13's three rounds and
# changed neither: the kit has no larger nand3, and its buffering judges the
# wire by the estimated resistance and capacitance, under which the nets
# pass. Each such net gets a buffer at its driver, which then drives only
# the buffer's input, and the buffer the wire. The same round's timing
# repair follows, and the next round's extraction judges the result.

source $::env(PROJECT_DIR)/flow/eco_checks.tcl

set eco_slew_buffer sg13g2_buf_4

# The nets with a slew or capacitance violator, by name, each with the
# driver pin; clock nets are flow/eco_clock_fix.tcl's, and a net that a
# port drives has no cell to buffer.
proc eco_slew_nets {} {
    set nets [dict create]
    foreach check {-max_slew -max_capacitance} heading {"max slew" "max capacitance"} {
        foreach violator [eco_violators $check $heading] {
            set pin [get_pins [lindex $violator 0]]
            set net [get_nets -of_objects $pin]
            if {[llength $net] != 1} { error "eco: violator [lindex $violator 0] is on no net" }
            set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $drivers] != 1} continue
            if {[llength [get_property $drivers clocks]] > 0} continue
            dict set nets [get_full_name $net] [get_full_name $drivers]
        }
    }
    return $nets
}

proc eco_slew_fix {} {
    global eco_slew_buffer
    set buffers 0
    set nets [eco_slew_nets]
    foreach name [lsort [dict keys $nets]] {
        set driver [dict get $nets $name]
        set iterm [sta::sta_to_db_pin [get_pins $driver]]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x [ord::dbu_to_microns $x]
        set y [ord::dbu_to_microns $y]
        puts [format "eco: net %s from %s: a buffer at (%.1f, %.1f) um drives its loads" $name $driver $x $y]
        insert_buffer -buffer_cell $eco_slew_buffer -net [get_nets $name] \
            -location [list $x $y] -buffer_name eco_slewbuf -net_name eco_slewnet
        incr buffers
    }
    puts "eco: slew buffers added $buffers"
}

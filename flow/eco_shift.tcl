# ============================================================================
# eco_shift.tcl
# Shift-mode view of the ECO stage's sessions
# ============================================================================
#
# The flow's constraints hold test_mode at 0 and disable the core_clk input
# of the two test clock muxes, so the modem and SPI registers take only
# their own clocks. In shift and capture they take core_clk through those
# muxes, and the paths that cross between clock domains in func become
# paths within core_clk, which sign-off's shift mode times for hold (r12:
# -0.035 ns at the fast corner from the SPI acknowledge toggle into its
# synchronizer, which the flow never timed).
#
# eco_shift_view turns the muxes to core_clk with test_mode at 1. Input
# ports but rst_n are left out of hold there: the flow's constraints bound
# their minimum delays for shift already, and the functional input delays that
# they carry read up to -0.742 ns of hold against core_clk in this view, a
# miss that sign-off's shift constraints do not have. On r12 the view read
# the acknowledge path -0.001 ns, 0.034 ns better than sign-off, so the
# registers behind the muxes get 0.05 ns more hold uncertainty, and repair
# to the flow's hold margin leaves sign-off a margin too. The view stays
# until the session ends: call it after every other timing step.
#
# rst_n keeps its removal checks in the view, with the 2.0 ns minimum delay
# that both the flow's and sign-off's shift constraints give it. In shift it
# reaches the modem and SPI reset synchronizers, whose clock comes through
# the test clock muxes: r17 missed that removal by 0.541 ns at slow.
#
# spi_mosi and spi_cs_n keep their hold checks too, with sign-off's shift
# delays against core_clk in place of their functional ones. The flow gives
# them no minimum delay, which would spend their 10 ns from the falling edge
# in func, so this view alone sets the delay that shift needs.

proc eco_shift_view {} {
    set muxes [get_cells -quiet {*/u_modem_clk_mux/u_mux */u_spi_clk_mux/u_mux}]
    if {[llength $muxes] != 2} {
        error "eco_shift: [llength $muxes] test clock muxes found, 2 expected"
    }
    set behind [all_registers -clock [get_clocks {modem_clk spi_sclk}] -clock_pins]
    if {[llength $behind] == 0} { error "eco_shift: no register on modem_clk or spi_sclk" }
    unset_disable_timing -from A1 -to X $muxes
    set_disable_timing -from A0 -to X $muxes
    set_case_analysis 1 [get_ports test_mode]
    set timed_inputs {rst_n spi_mosi spi_cs_n}
    set held_inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $timed_inputs} { lappend held_inputs $port }
    }
    set_false_path -hold -from $held_inputs
    set spi_inputs [get_ports {spi_mosi spi_cs_n}]
    unset_input_delay $spi_inputs
    set_input_delay -clock core_clk -max 18.0 $spi_inputs
    set_input_delay -clock core_clk -min 2.0  $spi_inputs
    set_clock_uncertainty -hold 0.10 $behind
    puts "eco_shift: shift view, [llength $behind] register clock pins behind the test clock muxes"
}

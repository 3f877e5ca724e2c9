# ============================================================================
# cru_chip_flow.sdc
# Implementation constraints with scan enable left free
# ============================================================================

# test_mode is static, so the flow times the functional clocks through the
# test clock muxes, as in func. scan_en has no case analysis, and the
# crossings keep their hold checks, so that the flow repairs hold on the
# scan shift and capture paths too.
set_case_analysis 0 [get_ports test_mode]

# OpenSTA keeps a mux's data arcs whatever its select, so the deselected
# core_clk input of each test clock mux is disabled.
set_disable_timing -from A1 -to X [get_cells {*/u_modem_clk_mux/u_mux */u_spi_clk_mux/u_mux}]

source flow/cru_chip_common.sdc
source flow/cru_chip_scan.sdc

# Scan enable settles over a whole 40 ns shift cycle, four core periods, so
# at the functional clock it is timed on the fourth edge.
set_multicycle_path 4 -setup -from [get_ports scan_en]
set_multicycle_path 3 -hold  -from [get_ports scan_en]

# The modem and SPI registers take core_clk in shift, where scan_en is timed
# above, and scan_en is static in functional operation, so it has no path to
# their functional clocks.
set_false_path -from [get_ports scan_en] -to [get_clocks {modem_clk spi_sclk}]

# In shift, rst_n is an input timed against core_clk, and it reaches the
# reset synchronizers' own flops directly. Their removal checks are kept
# here, so that the flow delays rst_n to them as shift needs.
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay -clock core_clk -min 2.0 [get_ports rst_n]

# In shift and capture the modem and SPI registers take core_clk through the
# test clock muxes, about 2 ns later than their own clocks. The flow times
# only the functional clocks, so the modem inputs get a minimum delay that
# holds against that later edge too (3.0 ns beyond the functional capture
# clock). The SPI inputs have 10 ns from the falling edge in func, which
# that delay would mostly take, so the ECO stage's shift view times their
# hold against core_clk as sign-off's shift mode does (flow/eco_shift.tcl).
set late_inputs [get_ports {modem_data[*] modem_sof modem_valid}]
set_min_delay 3.0 -from $late_inputs -to [get_pins -hierarchical */D]

# Each scan chain enters on a modem_data pin through its first flop's scan
# data pin, which shift clocks from core_clk as late as the rest, so those
# pins take the same bound (r06 at sign-off: -0.474 ns of hold at
# modem_data[3] to u_modem_if/data_q[6]/SCD). The scan flops exist once the
# floorplan's scan replacement has run, and the tree step reads this file
# again, so the bound holds from the tree on.
set scan_data_pins [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_data_pins] > 0} {
    set_min_delay 3.0 -from $late_inputs -to $scan_data_pins
}

# Each input port's wire also ends on its bond pad's pin, a black box that
# OpenSTA takes as a path endpoint, and the minimum delay above then reads
# as a hold miss at the bond pad (r05's ECO stage: -2.921 ns at
# IO_BOND_u_pad_spi_cs_n/pad). A bond pad has no check of its own, so hold
# is not checked there. The bond pads exist from the floorplan on.
set bond_pad_pins [get_pins -quiet IO_BOND_*/pad]
if {[llength $bond_pad_pins] > 0} {
    set_false_path -hold -to $bond_pad_pins
}

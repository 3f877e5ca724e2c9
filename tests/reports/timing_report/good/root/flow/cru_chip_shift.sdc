# ============================================================================
# cru_chip_shift.sdc
# Scan shift mode: core_clk at 25 MHz through every chain
# ============================================================================

# In test mode the modem and SPI clock muxes select core_clk, the reset
# bypasses follow rst_n and the banks are held idle by A_BIST_EN.
set_case_analysis 1 [get_ports test_mode]

# OpenSTA keeps a mux's data arcs whatever its select, so the deselected
# modem_clk and spi_sclk inputs of the test clock muxes are disabled.
set_disable_timing -from A0 -to X [get_cells {*/u_modem_clk_mux/u_mux */u_spi_clk_mux/u_mux}]

# ============================================================================
# Clock
# ============================================================================

create_clock -name core_clk -period 40.0 [get_ports core_clk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Board
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 10.0 [all_outputs]

# ============================================================================
# Signal pads against the test clock
# ============================================================================

set shift_inputs [get_ports -filter "direction == input" {rst_n modem_* spi_* }]
set_input_delay  -clock core_clk -max 18.0 $shift_inputs
set_input_delay  -clock core_clk -min 2.0  $shift_inputs
set_output_delay -clock core_clk -max 8.0  [all_outputs]
set_output_delay -clock core_clk -min 0.0  [all_outputs]

source flow/cru_chip_scan.sdc

# ============================================================================
# cru_chip_func.sdc
# Functional mode: normal traffic on all three clocks
# ============================================================================

# Test mode and scan enable are tied off on the board in normal operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The modem and SPI test clock muxes select their functional clock. OpenSTA
# keeps a mux's data arcs whatever its select, so the deselected core_clk
# input is disabled to keep it off the modem and SPI registers.
set_disable_timing -from A1 -to X [get_cells {*/u_modem_clk_mux/u_mux */u_spi_clk_mux/u_mux}]

source flow/cru_chip_common.sdc
source flow/cru_chip_crossing_hold.sdc

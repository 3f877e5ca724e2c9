# ============================================================================
# cru_chip_bist.sdc
# BIST mode: March test of all eight banks at 100 MHz
# ============================================================================

# Test mode and scan enable are tied off on the board while BIST runs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The modem and SPI test clock muxes select their functional clock. OpenSTA
# keeps a mux's data arcs whatever its select, so the deselected core_clk
# input is disabled to keep it off the modem and SPI registers.
set_disable_timing -from A1 -to X [get_cells {*/u_modem_clk_mux/u_mux */u_spi_clk_mux/u_mux}]

# BIST is enabled by registers, not by a pin. While a run lasts, the elastic
# store controller's copy of the BIST hold keeps it from issuing accesses,
# and every collar's enable register is set, so each collar clock gate is
# open and the BIST pin registers drive the banks every cycle. Both
# registers are held at 1 to time that state.
set_case_analysis 1 [get_pins {*u_es_ctrl/hold_q*/Q *u_bank/bist_en_q*/Q}]

source flow/cru_chip_common.sdc
source flow/cru_chip_crossing_hold.sdc

# ============================================================================
# cru_chip_scan.sdc
# Scan control ports against the test clock
# ============================================================================

set scan_ports [get_ports {test_mode scan_en}]
set_input_delay -clock core_clk -max 18.0 $scan_ports
set_input_delay -clock core_clk -min 2.0  $scan_ports

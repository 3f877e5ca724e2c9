# ============================================================================
# cru_chip_scan.sdc
# Scan control ports against the test clock
# ============================================================================

set scan_ports [get_ports {test_mode scan_en}]
set scan_outside [at_mean_arrival core_clk]
set_input_delay {*}$scan_outside -max 18.0 $scan_ports
set_input_delay {*}$scan_outside -min 2.0  $scan_ports

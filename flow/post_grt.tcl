# ============================================================================
# post_grt.tcl
# Antenna repair with margin on the global routes
# ============================================================================

# Repaired to the bare ratio, nets fail again once detailed routing has
# placed their wires, and each later round reruns the router. A 30 % margin
# here leaves the detailed routes clean.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

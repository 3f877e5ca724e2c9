# ============================================================================
# pdn.tcl
# Core ring, straps, rails and SRAM grids
# ============================================================================

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD   -pin_pattern {^VDD$}      -power
add_global_connection -net VSS   -pin_pattern {^VSS$}      -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}     -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}     -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}      -power
add_global_connection -net VSS   -pin_pattern {^vss$}      -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}    -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}    -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}

# The ring ties into the pad ring's core supply rails, which run through
# every pad and are fed by the six VDD and six VSS pads.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 4.0 \
    -core_offsets 6.0 -connect_to_pads

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Straps sized for the BIST current of all eight banks (about 90 mW).
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 20.0 \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 20.0 \
    -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# The banks' supply pins run upright on Metal4 (VDD!, VDDARRAY!, VSS!), which
# the core grid never reaches, so Metal5 straps cross them and rise to TopMetal1.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_1024x32_c2_bm_bist \
    -voltage_domains CORE -grid_over_boundary -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 40.0 -offset 10.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}


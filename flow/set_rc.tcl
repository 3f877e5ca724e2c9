# ============================================================================
# set_rc.tcl
# Layer RC measured from routed extraction
# ============================================================================

# Fitted to the nominal OpenRCX extraction of run r07's 36,908 routed nets
# (scripts/measure_layer_rc.py). Per um, extracted against the platform's:
#   Metal2  C 0.139 fF against 0.169 (0.82)   R 0.438 ohm against 2.535 (0.17)
#   Metal3  C 0.182 fF against 0.183 (1.00)   R 0.442 ohm against 1.543 (0.29)
#   Metal4  C 0.163 fF against 0.166 (0.98)   R 0.435 ohm against 0.631 (0.69)
#   Metal5  C 0.176 fF against 0.086 (2.05)   R 0.442 ohm against 0.684 (0.65)
#   Via1-4  20 ohm a cut against 2
# C counts coupling in full, as the timer reads it. No signal wire runs on
# Metal1, so its values stay the platform's. Each corner takes sign-off's
# factor on top: 1.12 times C at slow and 0.88 at fast.

foreach {corner factor} {slow 1.12 fast 0.88} {

    # Routing layers
    set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576E-03 -capacitance 1.0E-10
    set_layer_rc -corner $corner -layer Metal2 -resistance 4.384E-04 -capacitance [expr {1.391E-04 * $factor}]
    set_layer_rc -corner $corner -layer Metal3 -resistance 4.417E-04 -capacitance [expr {1.821E-04 * $factor}]
    set_layer_rc -corner $corner -layer Metal4 -resistance 4.346E-04 -capacitance [expr {1.630E-04 * $factor}]
    set_layer_rc -corner $corner -layer Metal5 -resistance 4.417E-04 -capacitance [expr {1.761E-04 * $factor}]

    # Wire RC before routing
    set_wire_rc -corner $corner -signal -resistance 2.278E-03 -capacitance [expr {1.663E-04 * $factor}]
    set_wire_rc -corner $corner -clock  -resistance 2.494E-03 -capacitance [expr {1.601E-04 * $factor}]

    # Vias
    # TopVia1 and TopVia2 carry no signal, so they take sign-off's cut values.
    set_layer_rc -corner $corner -via Via1    -resistance 20.0E-3
    set_layer_rc -corner $corner -via Via2    -resistance 20.0E-3
    set_layer_rc -corner $corner -via Via3    -resistance 20.0E-3
    set_layer_rc -corner $corner -via Via4    -resistance 20.0E-3
    set_layer_rc -corner $corner -via TopVia1 -resistance 4.0E-3
    set_layer_rc -corner $corner -via TopVia2 -resistance 2.2E-3
}

# ============================================================================
# tie_low_swap.toml
# Stage test on release 1.0: two tie-low loads swapped
# ============================================================================
#
# Release 1.0 has no spare cells, so the metal-only stage is tested on it
# with a change that moves existing pins only. The tie-low cells _6292__5
# and _6294__7 of the register file each drive the A1 input of an o21ai in
# the DPLL, about 25 um apart. Their loads are swapped: both nets are routed
# again from new pins, and the logic stays the same.
#
# A key is an instance pin, INSTANCE/PIN in single quotes, since names hold
# dots and backslashes. Its value is the net that the pin moves to, "open"
# to leave it unconnected, or a net named under new_nets for one that the
# change creates.

description = "Stage test: the A1 loads of two tie-low cells swapped"

[pins]
'u_core/u_dpll/_07494_/A1' = "net6"
'u_core/u_dpll/_07512_/A1' = "net4"

# ============================================================================
# rehearsal_gatesim.mk
# Chip testbench on the ECO rehearsal's gate netlist
# ============================================================================
#
# Include it from the Makefile, or run it on its own: make -f mk/rehearsal_gatesim.mk gatesim-rehearsal

PYTHON_EXE           ?= python3
REHEARSAL_NETLIST    ?= build/flow/results/ihp-sg13g2/cru_chip/rehearsal_eco/6_final.v
REHEARSAL_GATESIM    ?= build/gatesim_rehearsal
REHEARSAL_GATE_TESTS ?= rehearsal spi
REHEARSAL_GATE_JOBS  ?= 2

.PHONY: gatesim-rehearsal

# The bench of designs/cru_chip_rehearsal.json, built with its defines
gatesim-rehearsal:
	$(PYTHON_EXE) scripts/rehearsal_gatesim.py --design designs/cru_chip_rehearsal.json \
	    --netlist $(REHEARSAL_NETLIST) --work $(REHEARSAL_GATESIM) \
	    --tests $(REHEARSAL_GATE_TESTS) --jobs $(REHEARSAL_GATE_JOBS)

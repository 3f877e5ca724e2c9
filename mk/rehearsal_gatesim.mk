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

# Failing case: the rehearsal bench on the base netlist (ID 0x4352_0200, no
# SCRATCH flop) must fail its own run.
REHEARSAL_BASE_NETLIST ?= build/flow/results/ihp-sg13g2/cru_chip/eco/6_final.v
REHEARSAL_GATESIM_TEST ?= build/gatesim_rehearsal_test

.PHONY: test-gatesim-rehearsal

test-gatesim-rehearsal:
	@mkdir -p $(REHEARSAL_GATESIM_TEST)
	@$(PYTHON_EXE) scripts/rehearsal_gatesim.py --design designs/cru_chip_rehearsal.json \
	    --netlist $(REHEARSAL_BASE_NETLIST) --work $(REHEARSAL_GATESIM_TEST) \
	    --tests rehearsal --jobs 1 > $(REHEARSAL_GATESIM_TEST)/run.log 2>&1; \
	status=$$?; cat $(REHEARSAL_GATESIM_TEST)/run.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL  +test=rehearsal on the netlist" $(REHEARSAL_GATESIM_TEST)/run.log; then \
	    echo "test-gatesim-rehearsal: PASS, the base netlist fails the rehearsal run"; \
	else \
	    echo "test-gatesim-rehearsal: FAIL, the base netlist was not caught (status $$status)"; exit 1; \
	fi

# The meaning of each existing net that eco/rehearsal.toml reads, proved on
# the base netlist; its failing case is the rehearsal's own netlist, in
# which the read data's one load has moved.
REHEARSAL_BASE_NETS_NETLIST ?= $(REHEARSAL_BASE_NETLIST)

.PHONY: rehearsal-nets test-rehearsal-nets

rehearsal-nets:
	$(PYTHON_EXE) scripts/rehearsal_nets.py --netlist $(REHEARSAL_BASE_NETS_NETLIST) --work build/rehearsal_nets

test-rehearsal-nets:
	@$(PYTHON_EXE) scripts/rehearsal_nets.py --netlist $(REHEARSAL_NETLIST) --work build/rehearsal_nets_test \
	    > build/rehearsal_nets_test.log 2>&1; status=$$?; grep -v "^PASS" build/rehearsal_nets_test.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL  u_core/reg_rdata\[1\] has one load" build/rehearsal_nets_test.log; then \
	    echo "test-rehearsal-nets: PASS, the changed netlist is caught"; \
	else \
	    echo "test-rehearsal-nets: FAIL, the changed netlist was not caught (status $$status)"; exit 1; \
	fi

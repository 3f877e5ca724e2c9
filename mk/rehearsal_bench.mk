# ============================================================================
# rehearsal_bench.mk
# Testbench run of the ECO rehearsal build
# ============================================================================
#
# Include it from the Makefile, or run it on its own: make -f mk/rehearsal_bench.mk TARGET

SHELL            := /bin/bash
PDK_ROOT         ?= /opt/pdk
REHEARSAL_WORK   ?= build/bench_rehearsal
REHEARSAL_TESTS  ?= rehearsal spi
REHEARSAL_BUILDS ?= rehearsal product

KIT_VERILOG      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS       := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(KIT_VERILOG)/sg13g2_io/verilog/sg13g2_io.v \
                    $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
                    $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

DESIGN_FILES      = $(shell python3 -c "import json; d = json.load(open('design.json')); \
                        print(' '.join(d['bench']['files'] + d['files']))")

.PHONY: bench-rehearsal

# The same cases on the bench and RTL built with CRU_ECO_REHEARSAL and without
# it. Icarus prints $error as ERROR, so a failed assertion fails the run too.
bench-rehearsal:
	@failed=0; runs=0; \
	for build in $(REHEARSAL_BUILDS); do \
	    work=$(REHEARSAL_WORK)/$$build; \
	    mkdir -p $$work; \
	    defines="-DFUNCTIONAL"; \
	    test $$build = product || defines="$$defines -DCRU_ECO_REHEARSAL"; \
	    if ! iverilog -g2012 $$defines -s cru_tb -o $$work/cru_tb.vvp $(DESIGN_FILES) $(KIT_MODELS) \
	            > $$work/compile.log 2>&1 || grep -qiE ": error:|error\(s\) during" $$work/compile.log; then \
	        echo "bench-rehearsal: $$build build does not compile"; \
	        grep -iE ": error:|error\(s\) during" $$work/compile.log | head -5; \
	        runs=$$((runs + $(words $(REHEARSAL_TESTS)))); \
	        failed=$$((failed + $(words $(REHEARSAL_TESTS)))); \
	        continue; \
	    fi; \
	    for test in $(REHEARSAL_TESTS); do \
	        log=$$work/$$test.log; \
	        runs=$$((runs + 1)); \
	        vvp -n $$work/cru_tb.vvp +test=$$test +period_ns=10 > $$log 2>&1; \
	        grep -E "^(test |ERROR|BENCH )" $$log | sed "s/^/$$build: /"; \
	        if grep -q "^BENCH PASS$$" $$log && ! grep -qE "^(ERROR|BENCH FAIL)" $$log; then \
	            echo "bench-rehearsal: PASS $$build build, +test=$$test"; \
	        else \
	            echo "bench-rehearsal: FAIL $$build build, +test=$$test ($$log)"; \
	            failed=$$((failed + 1)); \
	        fi; \
	    done; \
	done; \
	echo "bench-rehearsal: $$((runs - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

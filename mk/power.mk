# ============================================================================
# power.mk
# Power breakdown by class, unit, group and tree
# ============================================================================

# Sign-off's power check alone, with its own folder
POWER_RUN      ?= build/signoff_power
POWER_OUT      ?= build/power
SHARE_PROBE    ?= scripts/power/gate_share.sv
SHARE_TEST     ?= workload
RTL_FILES      := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: power-run enable-share power-breakdown test-power-breakdown

power-run:
	signoff run signoff/cru_chip.toml --only power --out $(POWER_RUN)

# The workload run of the bench with a probe bound into it, at the period
# that sign-off's power check uses
enable-share:
	@test -f $(POWER_RUN)/bench/models.sv || test -f $(POWER_RUN)/activity/models.sv || \
	    { echo "enable-share: no simulation models in $(POWER_RUN); run make power-run first"; exit 1; }
	mkdir -p $(POWER_OUT)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir $(POWER_OUT)/obj --cc --main --exe \
	    --prefix Vbench --top-module cru_tb -o bench --build -j 4 -Itb -Irtl -I. \
	    $$(ls $(POWER_RUN)/activity/models.sv $(POWER_RUN)/bench/models.sv 2>/dev/null | head -1) \
	    $(RTL_FILES) tb/trib_checker.sv tb/cru_tb.sv $(SHARE_PROBE) > $(POWER_OUT)/share_build.log 2>&1
	$(POWER_OUT)/obj/bench +verilator+seed+1 +test=$(SHARE_TEST) +period_ns=10 > $(POWER_OUT)/share.log 2>&1
	@grep -q "BENCH PASS" $(POWER_OUT)/share.log || { echo "enable-share: the run did not pass"; exit 1; }
	@grep -c "^\(GATE\|SHARE\) " $(POWER_OUT)/share.log | sed 's/^/enable-share: lines /'

power-breakdown:
	mkdir -p $(POWER_OUT)
	ODB=$(POWER_RUN)/layout/final.odb OUT=$(POWER_OUT)/classes.tsv \
	    openroad -no_splash -no_init -threads 1 -exit scripts/power/classify.tcl > $(POWER_OUT)/classify.log 2>&1
	python3 scripts/power/power_breakdown.py --power $(POWER_RUN)/power/instances.tsv \
	    --classes $(POWER_OUT)/classes.tsv --activity $(POWER_RUN)/activity/activity.tcl \
	    --pads-mw $$(python3 -c "import json; print(json.load(open('$(POWER_RUN)/report.json'))['figures']['pad_power_mw'])") \
	    $$(test -f $(POWER_OUT)/share.log && echo --shares $(POWER_OUT)/share.log) | tee $(POWER_OUT)/breakdown.txt

# Failing case: a class table that misses most instances
test-power-breakdown:
	@mkdir -p $(POWER_OUT)/test
	@head -1000 $(POWER_OUT)/classes.tsv > $(POWER_OUT)/test/classes.tsv
	@if python3 scripts/power/power_breakdown.py --power $(POWER_RUN)/power/instances.tsv \
	        --classes $(POWER_OUT)/test/classes.tsv --activity $(POWER_RUN)/activity/activity.tcl \
	        > $(POWER_OUT)/test/breakdown.txt 2>&1; then \
	    echo "test-power-breakdown: a short class table passed"; exit 1; \
	else \
	    grep -q "instances have a class" $(POWER_OUT)/test/breakdown.txt && \
	    echo "test-power-breakdown: short class table caught"; \
	fi

# ============================================================================
# Makefile
# Flow, checks and sign-off targets for frauenfeld-cru
# ============================================================================

SHELL          := /bin/bash
FLOW_HOME      ?= /opt/orfs/flow
PDK_ROOT       ?= /opt/pdk
NUM_CORES      ?= 8
VARIANT        ?= base
export TMPDIR  ?= /tmp
export FLOW_HOME PDK_ROOT

# A new checkout beside an old build folder rebuilds only what changed
SOURCE_DATES   := $(shell python3 scripts/restore_dates.py)

WORK           := $(CURDIR)/build/flow
FLOORPLAN_DIR  := $(WORK)/floorplan
RESULTS        := $(WORK)/results/ihp-sg13g2/cru_chip/$(VARIANT)
REPORTS        := $(WORK)/reports/ihp-sg13g2/cru_chip/$(VARIANT)

ORFS            = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
                  FLOORPLAN_DIR=$(FLOORPLAN_DIR) FLOW_VARIANT=$(VARIANT) \
                  NUM_CORES=$(NUM_CORES) $(ORFS_ARGS)

.PHONY: all floorplan-data synth floorplan place cts grt route finish ci-flow early check-placed \
        check-floorplan test-floorplan-check placed-report cts-report grt-report clean-flow eco signoff ci bench cases cases-check

all: place

# ============================================================================
# Flow
# ============================================================================

floorplan-data: $(FLOORPLAN_DIR)/plan.json

$(FLOORPLAN_DIR)/plan.json: flow/floorplan.py flow/floorplan.toml flow/pads.csv
	python3 flow/floorplan.py --settings flow/floorplan.toml --out $(FLOORPLAN_DIR)

synth: floorplan-data
	$(ORFS) synth

floorplan: floorplan-data
	$(ORFS) floorplan

place: floorplan-data
	$(ORFS) place

cts: floorplan-data
	$(ORFS) cts

grt: floorplan-data
	$(ORFS) grt

route: floorplan-data
	$(ORFS) route

finish: floorplan-data
	$(ORFS) finish

clean-flow:
	$(ORFS) clean_all

# ============================================================================
# ECO on the routed database
# ============================================================================

ECO_RESULTS    := $(WORK)/results/ihp-sg13g2/cru_chip/eco
ECO_ORFS        = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
                  FLOORPLAN_DIR=$(FLOORPLAN_DIR) FLOW_VARIANT=eco \
                  NUM_CORES=$(NUM_CORES) $(ORFS_ARGS)

# The flow's own stages decide what to redo; make only asks it again when
# one of its inputs is newer than the routed database. These are the files
# that the flow reads: its settings, the flow SDC with what it sources, and
# the hooks that flow/config.mk names. Reports, pictures, views, the GDS
# finishing and the ECO stage have their own targets.
FLOW_SCRIPTS   := flow/config.mk flow/cru_chip_flow.sdc flow/cru_chip_common.sdc flow/cru_chip_scan.sdc \
                  $(sort $(shell grep -o 'flow/[A-Za-z_]*\.tcl' flow/config.mk))
FLOW_INPUTS    := $(FLOORPLAN_DIR)/plan.json design.json $(wildcard rtl/*.sv) $(FLOW_SCRIPTS)

$(RESULTS)/5_route.odb: $(FLOW_INPUTS)
	$(ORFS) route
	touch $@

# The routed base run goes in as 5_eco_in, the repaired database comes out
# as the eco variant's 6_1_fill, and the flow's own final steps follow.
ECO_SCRIPTS    := flow/eco.sh flow/eco.tcl flow/eco_extract.tcl flow/eco_checks.tcl flow/eco_slew_fix.tcl flow/eco_clock_slew.tcl flow/eco_clock_fix.tcl flow/eco_shift.tcl

$(ECO_RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(ECO_SCRIPTS)
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/5_route.odb $(ECO_RESULTS)/5_eco_in.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_eco_in.sdc
	bash flow/eco.sh $(ECO_RESULTS) $(ECO_ORFS)
	$(ECO_ORFS) do-6_report do-gds

$(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v: $(ECO_RESULTS)/6_final.odb ;

eco: $(ECO_RESULTS)/6_final.odb

# ============================================================================
# Checks on the placed design
# ============================================================================

PLACED         := $(RESULTS)/3_place.odb
MODES          := func bist shift
OPENROAD        = openroad -no_splash -threads $(NUM_CORES)

$(PLACED): floorplan-data
	$(ORFS) $(PLACED)

# Each mode's constraints against the placed design, macros and supplies
check-placed:
	@test -f $(PLACED) || { echo "check-placed: no placed database $(PLACED)"; exit 1; }
	@for mode in $(MODES); do \
	    CHECK_ODB=$(PLACED) CHECK_MODE=$$mode CHECK_SDC=flow/cru_chip_$$mode.sdc \
	        $(OPENROAD) -exit flow/check_placed.tcl > $(REPORTS)/check_placed_$$mode.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|      )|^check_placed" $(REPORTS)/check_placed_$$mode.log; \
	    test $$status -eq 0 || exit 1; \
	done

check-floorplan:
	@test -f $(PLACED) || { echo "check-floorplan: no placed database $(PLACED)"; exit 1; }
	$(OPENROAD) -python -exit scripts/check_floorplan.py --odb $(PLACED)

# The check must fail on settings whose row 2 keeps its pins away from channel 1,
# on a pad against a supply pad, and on a damaged spare group and revision pairs
test-floorplan-check:
	@test -f $(PLACED) || { echo "test-floorplan-check: no placed database $(PLACED)"; exit 1; }
	@passed=0; failed=0; \
	if $(OPENROAD) -python -exit scripts/check_floorplan.py --odb $(PLACED) \
	        --settings tests/cases/floorplan_wrong_orientation.toml > $(REPORTS)/floorplan_wrong_orientation.log 2>&1; then \
	    echo "test-floorplan-check: the check passed a wrong orientation"; failed=$$((failed + 1)); \
	elif grep -q "^FAIL  bank 2 orientation" $(REPORTS)/floorplan_wrong_orientation.log; then \
	    echo "test-floorplan-check: wrong orientation caught"; passed=$$((passed + 1)); \
	else \
	    echo "test-floorplan-check: wrong orientation failed for another reason"; \
	    tail -5 $(REPORTS)/floorplan_wrong_orientation.log; failed=$$((failed + 1)); \
	fi; \
	if ! $(OPENROAD) -python -exit tests/floorplan/abut_supply.py --odb $(PLACED) \
	        --out $(RESULTS)/abut_supply.odb > $(REPORTS)/floorplan_abut_supply.log 2>&1; then \
	    echo "test-floorplan-check: cannot write the abutting pad case"; cat $(REPORTS)/floorplan_abut_supply.log; \
	    failed=$$((failed + 1)); \
	elif $(OPENROAD) -python -exit scripts/check_floorplan.py --odb $(RESULTS)/abut_supply.odb \
	        >> $(REPORTS)/floorplan_abut_supply.log 2>&1; then \
	    echo "test-floorplan-check: the check passed a pad against a supply pad"; failed=$$((failed + 1)); \
	elif grep -q "^FAIL  supply pads apart from their neighbours" $(REPORTS)/floorplan_abut_supply.log; then \
	    echo "test-floorplan-check: pad against a supply pad caught"; passed=$$((passed + 1)); \
	else \
	    echo "test-floorplan-check: abutting pad case failed for another reason"; \
	    tail -5 $(REPORTS)/floorplan_abut_supply.log; failed=$$((failed + 1)); \
	fi; \
	if ! $(OPENROAD) -python -exit tests/floorplan/break_spares.py --odb $(PLACED) \
	        --out $(RESULTS)/break_spares.odb > $(REPORTS)/floorplan_break_spares.log 2>&1; then \
	    echo "test-floorplan-check: cannot write the damaged spare case"; cat $(REPORTS)/floorplan_break_spares.log; \
	    failed=$$((failed + 1)); \
	elif $(OPENROAD) -python -exit scripts/check_floorplan.py --odb $(RESULTS)/break_spares.odb \
	        >> $(REPORTS)/floorplan_break_spares.log 2>&1; then \
	    echo "test-floorplan-check: the check passed a damaged spare group and revision pairs"; failed=$$((failed + 1)); \
	elif grep -q "^FAIL  spare group cells and masters: group 3:" $(REPORTS)/floorplan_break_spares.log && \
	     grep -q "^FAIL  16 revision pairs: bit 5: pair not abutting" $(REPORTS)/floorplan_break_spares.log && \
	     grep -q "^FAIL  revision field reads 0x0200: 0x0000" $(REPORTS)/floorplan_break_spares.log; then \
	    echo "test-floorplan-check: damaged spare group and revision pairs caught"; passed=$$((passed + 1)); \
	else \
	    echo "test-floorplan-check: damaged spare case failed for another reason"; \
	    grep "^FAIL" $(REPORTS)/floorplan_break_spares.log | head -5; failed=$$((failed + 1)); \
	fi; \
	rm -f $(RESULTS)/abut_supply.odb $(RESULTS)/break_spares.odb; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Through placement, held to the constraints and the floorplan
ci-flow: $(PLACED)
	$(MAKE) --no-print-directory check-placed check-floorplan test-floorplan-check

early: $(PLACED)
	signoff run signoff/cru_chip.toml --early $(PLACED) --out build/signoff_early

# ============================================================================
# Reports
# ============================================================================

placed-report:
	@test -f $(RESULTS)/3_place.odb || { echo "placed-report: run make place first"; exit 1; }
	@for mode in $(MODES); do \
	    REPORT_ODB=$(RESULTS)/3_place.odb REPORT_DIR=$(REPORTS)/placed REPORT_MODE=$$mode \
	        $(OPENROAD) -exit flow/report_placed.tcl > $(REPORTS)/placed_$$mode.log 2>&1 || exit 1; \
	done
	@cat $(REPORTS)/placed/summary_func_slow.txt
	@grep -h "^slow" $(REPORTS)/placed/summary_bist_slow.txt $(REPORTS)/placed/summary_shift_slow.txt
	$(OPENROAD) -python -exit flow/placed_image.py --odb $(RESULTS)/3_place.odb \
	    --png $(REPORTS)/placed/cru_chip_placed.png

cts-report:
	@test -f $(RESULTS)/4_cts.odb || { echo "cts-report: run make cts first"; exit 1; }
	@for corner in slow fast; do for mode in $(MODES); do \
	    REPORT_ODB=$(RESULTS)/4_cts.odb REPORT_DIR=$(REPORTS)/cts REPORT_MODE=$$mode \
	        REPORT_CORNER=$$corner REPORT_TREE=1 \
	        $(OPENROAD) -exit flow/report_placed.tcl > $(REPORTS)/cts_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done
	@grep -h "^slow\|^fast" $(REPORTS)/cts/summary_*.txt

grt-report:
	@test -f $(RESULTS)/5_1_grt.odb || { echo "grt-report: run make grt first"; exit 1; }
	@for corner in slow fast; do for mode in $(MODES); do \
	    REPORT_ODB=$(RESULTS)/5_1_grt.odb REPORT_DIR=$(REPORTS)/grt REPORT_MODE=$$mode \
	        REPORT_CORNER=$$corner REPORT_TREE=1 REPORT_ROUTED=1 \
	        $(OPENROAD) -exit flow/report_placed.tcl > $(REPORTS)/grt_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done
	@grep -h "^slow\|^fast" $(REPORTS)/grt/summary_*.txt

# ============================================================================
# Test cases, testbench and tests (cases, bench, test)
# ============================================================================


cases:
	python3 model/make_cases.py

cases-check:
	python3 model/make_cases.py --check

# Sign-off's own checks of the design description, the bench and its mutants
bench:
	signoff run signoff/cru_chip.toml --only lock,design,bench,mutants,coverage --out build/signoff_bench

# ============================================================================
# Continuous integration (the README's test command)
# ============================================================================

ci:
	bash scripts/ci.sh

# ============================================================================
# Sign-off (hours, outside CI)
# ============================================================================

signoff:
	bash scripts/signoff.sh

# ============================================================================
# Project checks kept in their own files
# ============================================================================

# They judge the database that sign-off reads, the ECO stage's
FINAL_RESULTS  := $(ECO_RESULTS)
POST_ODB       ?= $(FINAL_RESULTS)/6_final.odb
SCAN_RESULTS   ?= $(FINAL_RESULTS)
FINAL_GDS      ?= $(FINAL_RESULTS)/6_final.gds
FINAL_ODB      ?= $(FINAL_RESULTS)/6_final.odb

include $(sort $(wildcard mk/*.mk))

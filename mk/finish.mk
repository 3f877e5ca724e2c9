# ============================================================================
# finish.mk
# Seal ring, fill, density check and hand-off views
# ============================================================================
#
# Include it from the Makefile, or run it on its own: make -f mk/finish.mk TARGET

SHELL          := /bin/bash
FLOW_HOME      ?= /opt/orfs/flow
PDK_ROOT       ?= /opt/pdk
PYTHON_EXE     ?= python3
NUM_CORES      ?= 8
export FLOW_HOME PDK_ROOT

# The database and GDS that sign-off reads, the ECO stage's
FINAL_GDS      ?= $(CURDIR)/build/flow/results/ihp-sg13g2/cru_chip/eco/6_final.gds
FINAL_ODB      ?= $(CURDIR)/build/flow/results/ihp-sg13g2/cru_chip/eco/6_final.odb
FINISH_DIR     ?= $(CURDIR)/build/finish
VIEWS_DIR      ?= $(CURDIR)/build/views
SEALED_GDS     ?= $(FINISH_DIR)/6_final_sealed.gds
FINISH_TEST    := $(FINISH_DIR)/test

.PHONY: finish-gds finish-density test-finish views views-abstract views-sdc views-lib views-gds commit-views \
        routed-image

# ============================================================================
# Seal ring and fill
# ============================================================================

finish-gds: $(SEALED_GDS)

$(SEALED_GDS): $(FINAL_GDS) flow/finish_gds.py
	@test -f $(FINAL_GDS) || { echo "finish-gds: no GDS $(FINAL_GDS)"; exit 1; }
	@mkdir -p $(FINISH_DIR)
	$(PYTHON_EXE) flow/finish_gds.py --input $(FINAL_GDS) --output $(FINISH_DIR)/work/$(notdir $@) \
	    --top cru_chip --work $(FINISH_DIR)/work 2>&1 | tee $(FINISH_DIR)/finish_gds.log; \
	    test $${PIPESTATUS[0]} -eq 0
	mv $(FINISH_DIR)/work/$(notdir $@) $@

# The kit's density rules alone, a quicker look than a full sign-off run
finish-density: $(SEALED_GDS)
	$(PYTHON_EXE) flow/finish/density.py --gds $(SEALED_GDS) --top cru_chip \
	    --run-dir $(FINISH_DIR)/density --threads $(NUM_CORES) | tee $(FINISH_DIR)/density.log; \
	    test $${PIPESTATUS[0]} -eq 0

# The unfilled test die must fail the density rules on the layers below,
# and pass them once finished.
UNFILLED_RULES := AFil.g GFil.g M1.j M2.j M3.j M4.j M5.j TM1.c TM2.c

test-finish:
	@mkdir -p $(FINISH_TEST)
	$(PYTHON_EXE) tests/finish/unfilled_die.py --output $(FINISH_TEST)/unfilled.gds
	@$(PYTHON_EXE) flow/finish/density.py --gds $(FINISH_TEST)/unfilled.gds --top finish_test \
	    --run-dir $(FINISH_TEST)/density_unfilled --threads $(NUM_CORES) > $(FINISH_TEST)/unfilled.log; \
	status=$$?; missing=0; \
	for rule in $(UNFILLED_RULES); do \
	    grep -q "^FAIL  density rule $$rule:" $(FINISH_TEST)/unfilled.log || { echo "test-finish: $$rule not reported"; missing=1; }; \
	done; \
	if [ $$status -eq 0 ] || [ $$missing -ne 0 ]; then \
	    echo "test-finish: the density check missed the unfilled die"; cat $(FINISH_TEST)/unfilled.log; \
	    echo "0 passed, 1 failed"; exit 1; \
	fi; \
	echo "test-finish: unfilled die caught ($(UNFILLED_RULES))"
	$(PYTHON_EXE) flow/finish_gds.py --input $(FINISH_TEST)/unfilled.gds --output $(FINISH_TEST)/sealed.gds \
	    --top finish_test --work $(FINISH_TEST)/work > $(FINISH_TEST)/finish_gds.log
	@if $(PYTHON_EXE) flow/finish/density.py --gds $(FINISH_TEST)/sealed.gds --top finish_test \
	        --run-dir $(FINISH_TEST)/density_sealed --threads $(NUM_CORES) > $(FINISH_TEST)/sealed.log; then \
	    echo "test-finish: finished die passes"; echo "2 passed, 0 failed"; \
	else \
	    echo "test-finish: the finished die fails its density"; cat $(FINISH_TEST)/sealed.log; \
	    echo "1 passed, 1 failed"; exit 1; \
	fi

# ============================================================================
# Hand-off views
# ============================================================================

# A variable of flow/config.mk, read by a make of its own
config_value = $(shell $(MAKE) --no-print-directory -s -f flow/config.mk FLOW_HOME=$(FLOW_HOME) \
                 PDK_ROOT=$(PDK_ROOT) --eval 'config-value: ; @echo $$($(1))' config-value)

VIEWS_STAGE    ?= final
VIEW_MODES     := func bist shift
VIEW_CORNERS   := slow typ fast
CORNER_slow    := slow_1p08V_125C
CORNER_typ     := typ_1p20V_25C
CORNER_fast    := fast_1p32V_m40C
# Optional parasitics of each corner, for example sign-off's
SPEF_slow      ?=
SPEF_typ       ?=
SPEF_fast      ?=
VIEWS_OPENROAD  = openroad -no_splash -threads $(NUM_CORES) -exit flow/write_views.tcl

views: views-abstract views-sdc views-lib views-gds
	@ls -l $(VIEWS_DIR)

views-gds:
	@test -f $(SEALED_GDS) || { echo "views: no finished GDS $(SEALED_GDS)"; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	cp $(SEALED_GDS) $(VIEWS_DIR)/cru_chip.gds

# The small views are committed in views/, and sign-off's rebuilt check
# holds them equal to the ones that make views writes.
COMMITTED_VIEWS := cru_chip.lef $(foreach corner,$(VIEW_CORNERS),cru_chip_$(CORNER_$(corner)).lib) \
                   $(foreach mode,$(VIEW_MODES),cru_chip_$(mode).sdc)

commit-views:
	@for view in $(COMMITTED_VIEWS); do \
	    test -f $(VIEWS_DIR)/$$view || { echo "views: $(VIEWS_DIR)/$$view is missing"; exit 1; }; \
	done
	mkdir -p views
	cd $(VIEWS_DIR) && cp $(COMMITTED_VIEWS) $(CURDIR)/views/

# The views take the database as it stands and never start the flow.
views-abstract:
	@test -f $(FINAL_ODB) || { echo "views: no database $(FINAL_ODB)"; exit 1; }
	@mkdir -p $(VIEWS_DIR)/logs
	VIEWS_KIND=abstract VIEWS_STAGE=$(VIEWS_STAGE) VIEWS_ODB=$(FINAL_ODB) VIEWS_OUT=$(VIEWS_DIR) \
	VIEWS_LIBS="$(call config_value,TYP_LIB_FILES)" \
	    $(VIEWS_OPENROAD) > $(VIEWS_DIR)/logs/abstract.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/abstract.log; exit 1; }

views-sdc:
	@test -f $(FINAL_ODB) || { echo "views: no database $(FINAL_ODB)"; exit 1; }
	@mkdir -p $(VIEWS_DIR)/logs
	@for mode in $(VIEW_MODES); do \
	    echo "views: $$mode constraints"; \
	    VIEWS_KIND=sdc VIEWS_STAGE=$(VIEWS_STAGE) VIEWS_ODB=$(FINAL_ODB) VIEWS_OUT=$(VIEWS_DIR) \
	    VIEWS_MODE=$$mode VIEWS_SDC=flow/cru_chip_$$mode.sdc VIEWS_LIBS="$(call config_value,TYP_LIB_FILES)" \
	        $(VIEWS_OPENROAD) > $(VIEWS_DIR)/logs/sdc_$$mode.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/sdc_$$mode.log; exit 1; }; \
	done

# One session a corner, with only that corner's Liberty loaded
views-lib: $(addprefix views-lib-,$(VIEW_CORNERS))

views-lib-%:
	@test -f $(FINAL_ODB) || { echo "views: no database $(FINAL_ODB)"; exit 1; }
	@mkdir -p $(VIEWS_DIR)/logs
	VIEWS_KIND=corner VIEWS_STAGE=$(VIEWS_STAGE) VIEWS_ODB=$(FINAL_ODB) VIEWS_OUT=$(VIEWS_DIR) \
	VIEWS_CORNER=$(CORNER_$*) VIEWS_SDC=flow/cru_chip_func.sdc VIEWS_SPEF="$(SPEF_$*)" \
	VIEWS_RCX=$(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules \
	VIEWS_LIBS="$(call config_value,$(shell echo $* | tr a-z A-Z)_LIB_FILES)" \
	    $(VIEWS_OPENROAD) > $(VIEWS_DIR)/logs/lib_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/lib_$*.log; exit 1; }
	@grep -h "FLW-050[45]" $(VIEWS_DIR)/logs/lib_$*.log

# ============================================================================
# Picture of the routed chip
# ============================================================================

# Units in colour, SRAMs with their Metal5 stripes, the top-metal grid in the
# channels, clock buffers in pale yellow; committed as the README's picture.
routed-image:
	@test -f $(FINAL_ODB) || { echo "routed-image: no database $(FINAL_ODB)"; exit 1; }
	openroad -python -exit flow/placed_image.py --odb $(FINAL_ODB) --png runs/cru_chip_routed.png --grid

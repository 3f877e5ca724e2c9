# ============================================================================
# density.mk
# Metal density map of the sealed GDS
# ============================================================================
#
# Include it from the Makefile, or run it on its own: make -f mk/density.mk TARGET

SHELL            := /bin/bash
PYTHON_EXE       ?= python3
NUM_CORES        ?= 8
FINISH_DIR       ?= $(CURDIR)/build/finish
SEALED_GDS       ?= $(FINISH_DIR)/6_final_sealed.gds
DENSITY_MAP_LOG  := $(FINISH_DIR)/density_map.log
DENSITY_MAP_TEST := $(FINISH_DIR)/test_density_map

.PHONY: density-map test-density-map

# Coverage by region and window, against the kit's density limits
density-map:
	@test -f $(SEALED_GDS) || { echo "density-map: no sealed GDS $(SEALED_GDS)"; exit 1; }
	$(PYTHON_EXE) scripts/density_map.py --gds $(SEALED_GDS) --top cru_chip \
	    --threads $(NUM_CORES) | tee $(DENSITY_MAP_LOG); \
	    test $${PIPESTATUS[0]} -eq 0

# Small dies that the map must pass or fail, one sparse on every layer
test-density-map:
	@mkdir -p $(DENSITY_MAP_TEST)
	$(PYTHON_EXE) tests/finish/test_density_map.py --work $(DENSITY_MAP_TEST)

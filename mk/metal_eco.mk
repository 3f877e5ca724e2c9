# ============================================================================
# metal_eco.mk
# Metal-only ECO on the released routed database
# ============================================================================
#
# make metal-eco ECO_CHANGE=eco/NAME.toml

# The released database is the eco variant's final one, with its finished
# GDS; the stage writes a variant of its own.
ECO_CHANGE          ?=
METAL_ECO_BASE      ?= $(ECO_RESULTS)
METAL_ECO_BASE_GDS  ?= $(SEALED_GDS)
METAL_ECO_VARIANT   ?= metal_eco
METAL_ECO_THREADS   ?= 4
# Top layer of the changed wiring, empty for the flow's own
METAL_ECO_TOP_LAYER ?=

METAL_ECO_DIRS       = $(foreach kind,results logs reports objects,$(WORK)/$(kind)/ihp-sg13g2/cru_chip/$(METAL_ECO_VARIANT))
METAL_ECO_ORFS       = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
                       FLOORPLAN_DIR=$(FLOORPLAN_DIR) FLOW_VARIANT=$(METAL_ECO_VARIANT) \
                       NUM_CORES=$(METAL_ECO_THREADS) $(ORFS_ARGS)

.PHONY: metal-eco

metal-eco:
	@test -n "$(ECO_CHANGE)" || { echo "metal-eco: name the change, make metal-eco ECO_CHANGE=eco/NAME.toml"; exit 1; }
	PYTHON_EXE=$(PYTHON_EXE) METAL_ECO_TOP_LAYER=$(METAL_ECO_TOP_LAYER) bash flow/metal_eco.sh $(ECO_CHANGE) $(METAL_ECO_BASE) $(METAL_ECO_BASE_GDS) \
	    "$(METAL_ECO_DIRS)" $(METAL_ECO_ORFS)

# Cases for the stage's connection check (flow/metal_eco_wires.tcl): a net
# reached at two points of one pin is one piece; a net in two pieces, or with
# a pin that no wire touches, is open.
.PHONY: test-metal-eco-pieces

test-metal-eco-pieces:
	openroad -no_splash -exit tests/metal_eco/net_pieces.tcl

# ============================================================================
# The ECO rehearsal on the released database
# ============================================================================
#
# make rehearsal: the rehearsal RTL (CRU_ECO_REHEARSAL) synthesized as the
# flow does, the meaning of the nets that eco/rehearsal.toml reads proved on
# the base netlist, and the stage run with that change. Its sign-off is
# signoff run signoff/cru_chip_rehearsal.toml, and make gatesim-rehearsal
# runs the bench on its netlist. The rehearsal routes up to Metal4, since
# Via4 and the layers above it are held (signoff/cru_chip_rehearsal.toml).
REHEARSAL_SYNTH_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
                       FLOORPLAN_DIR=$(FLOORPLAN_DIR) FLOW_VARIANT=rehearsal \
                       NUM_CORES=$(METAL_ECO_THREADS) VERILOG_DEFINES=-DCRU_ECO_REHEARSAL $(ORFS_ARGS)

.PHONY: rehearsal rehearsal-synth

rehearsal-synth: floorplan-data
	$(REHEARSAL_SYNTH_ORFS) synth

rehearsal: rehearsal-synth rehearsal-nets
	$(MAKE) --no-print-directory metal-eco ECO_CHANGE=eco/rehearsal.toml METAL_ECO_VARIANT=rehearsal_eco \
	    METAL_ECO_TOP_LAYER=Metal4 METAL_ECO_THREADS=$(METAL_ECO_THREADS)

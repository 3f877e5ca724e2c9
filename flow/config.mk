# ============================================================================
# config.mk
# OpenROAD-flow-scripts settings for cru_chip
# ============================================================================

export PROJECT_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOORPLAN_DIR   ?= $(PROJECT_DIR)/build/flow/floorplan

export DESIGN_NAME     = cru_chip
export DESIGN_NICKNAME = cru_chip
export PLATFORM        = ihp-sg13g2

SRAM_DIR               = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM                   = RM_IHPSG13_1P_1024x32_c2_bm_bist
PLATFORM_LIB_DIR       = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# ============================================================================
# Libraries and corners
# ============================================================================

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM).gds

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(PLATFORM_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(PLATFORM_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                         $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES  = $(PLATFORM_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(PLATFORM_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                         $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES   = $(PLATFORM_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(PLATFORM_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                         $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
# Synthesis maps against the slow corner, where setup is judged.
export LIB_FILES       = $(SLOW_LIB_FILES)

# ============================================================================
# Synthesis
# ============================================================================

RTL_FILES             := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))")
export VERILOG_FILES  ?= $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SDC_FILE        = $(PROJECT_DIR)/flow/cru_chip_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 10000

export SYNTH_HDL_FRONTEND = slang
# Keeping the hierarchy stops equal registers of the eight banks and sixteen
# slices from being merged into one, and keeps the unit names for the regions.
export SYNTH_HIERARCHICAL = 1
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# Pads only where the RTL instantiates them, never as buffers
export DONT_USE_CELLS  = sg13g2_IOPadIn sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA sg13g2_IOPadOut30mA \
                         sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut16mA sg13g2_IOPadTriOut30mA \
                         sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA sg13g2_IOPadInOut30mA \
                         sg13g2_IOPadAnalog sg13g2_IOPadIOVdd sg13g2_IOPadIOVss \
                         sg13g2_IOPadVdd sg13g2_IOPadVss

# ============================================================================
# Floorplan, pads, macros and grid
# ============================================================================

include $(FLOORPLAN_DIR)/floorplan.mk

export FOOTPRINT_TCL       = $(FLOORPLAN_DIR)/pads.tcl
# The revision field's nets are held through floorplanning and then driven
# from tie pairs; the scan twins go in first.
export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/revision_hold.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/post_floorplan.tcl
FLOORPLAN_HOOKS            = flow/scan_replace.tcl flow/revision_pairs.tcl
export MAKE_TRACKS         = $(PROJECT_DIR)/flow/make_tracks.tcl
export FASTROUTE_TCL       = $(PROJECT_DIR)/flow/fastroute.tcl
export DONT_BUFFER_PORTS   = 1

export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 10 5
export TAPCELL_TCL         = $(FLOORPLAN_DIR)/rows.tcl
export POST_PDN_TCL        = $(PROJECT_DIR)/flow/revision_place.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl

export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

# Layer and wire RC measured on routed nets, with sign-off's corner factors
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/set_rc.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY       = 0.60
# Timing-driven placement strung the reset net through twenty single
# buffers and, with the slice regions, stopped in the resizer (RSZ-2008).
# Placement follows wire length, and repair_design buffers after stitching.
export GPL_TIMING_DRIVEN   = 0
# Routability mode read the bank pin edges as congested, inflated the cells
# by 163% and pushed pin registers out of their regions.
export GPL_ROUTABILITY_DRIVEN = 0
# Spare cell groups, then the chains, which take the spare flip-flops too
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/post_global_place.tcl
GLOBAL_PLACE_HOOKS         = flow/spare_cells.tcl flow/scan_stitch.tcl
# A buffer tree for test_mode, which the flow's case analysis hides from repair
export POST_RESIZE_TCL     = $(PROJECT_DIR)/flow/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/connect_supplies.tcl

# ============================================================================
# Timing repair
# ============================================================================

export HOLD_SLACK_MARGIN   = 0.05
# Extraction at sign-off adds 12 % to the capacitance at the slow corner, and
# routed long nets carry more than the estimates before routing, so setup,
# slew and capacitance are repaired with margin.
export SETUP_SLACK_MARGIN  = 0.2
export SLEW_MARGIN         = 20
export CAP_MARGIN          = 20
export TNS_END_PERCENT     = 100
export SKIP_REPORT_METRICS = 1

# ============================================================================
# Clock tree
# ============================================================================

# The Liberty fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE    = 8
export CTS_BUF_DISTANCE    = 100

# Left to itself the builder takes sg13g2_buf_16 for every buffer, 45 um2
# and 150 fJ a cycle each, for leaves of at most eight 3 fF clock pins and
# 100 um segments. With clock gates the tree has about 2,500 buffers, which
# took 1.1 points of utilization and most of the clock power, so the tree is
# built from buf_4 and buf_8 (15 and 24 um2, 38 and 80 fJ).
export CTS_BUF_LIST        = sg13g2_buf_4 sg13g2_buf_8
export PRE_CTS_TCL         = $(PROJECT_DIR)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(PROJECT_DIR)/flow/post_cts.tcl
export CRU_FLOW_SDC        = $(SDC_FILE)

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_grt.tcl
# The stock repair after global routing has no margin; post_grt.tcl repairs
# with one in its place.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# One gcell at the east edge of bank 2, where the macro leaves a single
# Metal3 track that the adjustment takes away, ended with an overflow of 1
# (run r05). The detailed router has the track, so global routing may end
# with such an overflow.
export GLOBAL_ROUTE_ARGS   = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export OR_SEED             = 1

# ============================================================================
# Finishing
# ============================================================================

# Decap cells break the kit's Metal1 spacing rule M1.b, so the rows are
# filled with plain filler cells only.
export FILL_CELLS          = sg13g2_fill_1 sg13g2_fill_2

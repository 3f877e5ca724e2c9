# ============================================================================
# post_route.mk
# Project checks on the routed design that sign-off leaves out
# ============================================================================

# ============================================================================
# Inputs
# ============================================================================

# The routed database and the sign-off run's parasitics and grid currents.
# Before routing, give POST_ODB the placed database, an empty POST_SPEF_DIR
# for placement estimates and POST_TREE=0 for ideal clocks.
POST_ODB         ?= $(RESULTS)/6_final.odb
POST_SIGNOFF     ?= build/signoff/cru_chip
POST_SPEF_DIR    ?= $(POST_SIGNOFF)/parasitics
POST_TREE        ?= 1
POST_CURRENTS    ?= $(POST_SIGNOFF)/ir/VDD.current.csv $(POST_SIGNOFF)/ir/VSS.current.csv
POST_WORK        ?= build/post_route
POST_THREADS     ?= $(NUM_CORES)

POST_TECH_LEF    ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
POST_LIMITS      ?= signoff/cru_chip.limits.toml
POST_PAIR_SKEW   ?= 2.0
POST_ACTIVITY    ?= 0.1

POST_CORNER_slow := slow_1p08V_125C
POST_CORNER_fast := fast_1p32V_m40C
POST_CORNER_typ  := typ_1p20V_25C
post_spef         = $(if $(POST_SPEF_DIR),$(POST_SPEF_DIR)/$(POST_CORNER_$(1)).spef)

POST_OPENROAD     = openroad -no_splash -threads $(POST_THREADS)
POST_PYTHON       = $(POST_OPENROAD) -python -exit

# Runs a check with its log in POST_WORK and shows it without the tool's notes
post_run          = (mkdir -p $(POST_WORK) && { $(2) > $(POST_WORK)/$(1).log 2>&1; status=$$?; \
                    grep -v '^\[INFO' $(POST_WORK)/$(1).log; exit $$status; })

# A test passes when its check fails and prints each expected reason
post_expect       = if $(2) > $(POST_WORK)/$(1).log 2>&1; then \
                        echo "$(1): the check passed a bad input"; echo "0 passed, 1 failed"; exit 1; \
                    fi; \
                    for reason in $(3); do \
                        if ! grep -qE "$$reason" $(POST_WORK)/$(1).log; then \
                            echo "$(1): failed without '$$reason'"; tail -5 $(POST_WORK)/$(1).log; \
                            echo "0 passed, 1 failed"; exit 1; \
                        fi; \
                    done; \
                    grep '^FAIL' $(POST_WORK)/$(1).log | head -3; echo "$(1): caught"; echo "1 passed, 0 failed"

.PHONY: post-route post-route-placed check-floorplan-routed test-floorplan-routed check-utilization check-pair-skew check-read-capture \
        check-em-dc check-em-dc-bist check-ir-bist check-signal-layers test-post-route test-utilization \
        test-pair-skew test-read-capture test-em-dc test-ir-bist test-signal-layers check-bond-list test-bond-list

post-route: check-floorplan-routed check-utilization check-pair-skew check-read-capture check-em-dc check-ir-bist check-em-dc-bist \
            check-signal-layers check-bond-list

test-post-route: test-floorplan-routed test-utilization test-pair-skew test-read-capture test-em-dc test-ir-bist test-signal-layers \
                 test-bond-list

# The placed design has no sign-off currents, so its grid is judged on the
# BIST case alone.
post-route-placed:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-utilization check-pair-skew \
	    check-read-capture check-ir-bist check-em-dc-bist POST_ODB=$(PLACED) POST_SPEF_DIR= POST_TREE=0

# ============================================================================
# Checks
# ============================================================================

# Floorplan, chains, spare groups and revision pairs in the routed database
check-floorplan-routed:
	@$(call post_run,floorplan,$(POST_PYTHON) scripts/check_floorplan.py --odb $(POST_ODB))

check-utilization:
	@$(call post_run,utilization,$(POST_PYTHON) scripts/check_utilization.py --odb $(POST_ODB))

# One session for each corner, func constraints, 10 pF on every output
check-pair-skew:
	@$(call post_run,pair_skew_slow,SKEW_ODB=$(POST_ODB) SKEW_CORNER=slow SKEW_SPEF=$(call post_spef,slow) \
	    SKEW_TREE=$(POST_TREE) SKEW_LIMIT_NS=$(POST_PAIR_SKEW) $(POST_OPENROAD) -exit scripts/check_pair_skew.tcl); \
	slow=$$?; \
	$(call post_run,pair_skew_fast,SKEW_ODB=$(POST_ODB) SKEW_CORNER=fast SKEW_SPEF=$(call post_spef,fast) \
	    SKEW_TREE=$(POST_TREE) SKEW_LIMIT_NS=$(POST_PAIR_SKEW) $(POST_OPENROAD) -exit scripts/check_pair_skew.tcl); \
	fast=$$?; \
	test $$slow -eq 0 -a $$fast -eq 0

check-read-capture:
	@$(call post_run,read_capture,$(POST_PYTHON) scripts/check_read_capture.py --odb $(POST_ODB))

# Signal wires on Metal5 and below, and ports above it only on bond pads,
# which sign-off's routing check counts as signal nets on TopMetal2
check-signal-layers:
	@$(call post_run,signal_layers,$(POST_PYTHON) scripts/check_signal_layers.py --odb $(POST_ODB))

# The integration notes' bond list and ball map against the pad ring
check-bond-list:
	@$(call post_run,bond_list,$(POST_PYTHON) scripts/check_bond_list.py --odb $(POST_ODB) \
	    --doc doc/integration.rst)

# Grid currents of the sign-off run, one file for each supply net
check-em-dc:
	@$(call post_run,em_dc,$(POST_PYTHON) scripts/check_em.py --odb $(POST_ODB) --lef $(POST_TECH_LEF) \
	    $(POST_CURRENTS))

# Grid currents of the BIST case, which draws the most
check-em-dc-bist: check-ir-bist
	@$(call post_run,em_dc_bist,$(POST_PYTHON) scripts/check_em.py --odb $(POST_ODB) --lef $(POST_TECH_LEF) \
	    $(POST_WORK)/ir_bist/VDD.current.csv $(POST_WORK)/ir_bist/VSS.current.csv)

check-ir-bist:
	@$(call post_run,ir_bist,IR_ODB=$(POST_ODB) IR_SPEF=$(call post_spef,typ) IR_TREE=$(POST_TREE) \
	    IR_OUT=$(POST_WORK)/ir_bist IR_LIMITS=$(POST_LIMITS) IR_ACTIVITY=$(POST_ACTIVITY) \
	    $(POST_OPENROAD) -exit scripts/check_ir_bist.tcl)

# ============================================================================
# Failing cases
# ============================================================================

# Group 3 without a NAND gate, bit 5's pair apart and bit 9 moved to its tielo
test-floorplan-routed:
	@mkdir -p $(POST_WORK)/tests
	@$(POST_PYTHON) tests/floorplan/break_spares.py --odb $(POST_ODB) --out $(POST_WORK)/tests/broken_spares.odb \
	    > $(POST_WORK)/test_floorplan_copy.log 2>&1 || { cat $(POST_WORK)/test_floorplan_copy.log; exit 1; }
	@$(call post_expect,test_floorplan_routed,$(POST_PYTHON) scripts/check_floorplan.py \
	    --odb $(POST_WORK)/tests/broken_spares.odb,"^FAIL  spare group cells and masters: group 3:" \
	    "^FAIL  16 revision pairs: bit 5: pair not abutting" "^FAIL  revision field reads 0x0200: 0x0000")

# A core 150 um narrower than the floorplan's puts utilization above 56%
test-utilization:
	@mkdir -p $(POST_WORK)/tests
	@$(POST_PYTHON) tests/post_route/shrink_core.py --odb $(POST_ODB) --out $(POST_WORK)/tests/narrow_core.odb \
	    --width 1150 > $(POST_WORK)/test_utilization_copy.log 2>&1 || { cat $(POST_WORK)/test_utilization_copy.log; exit 1; }
	@$(call post_expect,test_utilization,$(POST_PYTHON) scripts/check_utilization.py \
	    --odb $(POST_WORK)/tests/narrow_core.odb,"^FAIL  utilization [0-9.]+% outside")

# 15 pF on the data pin of tributary 8 alone
test-pair-skew:
	@mkdir -p $(POST_WORK)
	@$(call post_expect,test_pair_skew,SKEW_ODB=$(POST_ODB) SKEW_CORNER=slow SKEW_SPEF=$(call post_spef,slow) \
	    SKEW_TREE=$(POST_TREE) SKEW_LIMIT_NS=$(POST_PAIR_SKEW) SKEW_EXTRA_SDC=tests/post_route/pair_skew_load.sdc \
	    $(POST_OPENROAD) -exit scripts/check_pair_skew.tcl,"^FAIL  pair skew slow: tributary 8 skew")

# Bank 3's bit 7 capture register 100 um further off its pin edge, and a mux
# named as a scan exit ahead of bank 5's A_ADDR[0]
test-read-capture:
	@mkdir -p $(POST_WORK)/tests
	@$(POST_PYTHON) tests/post_route/break_capture.py --odb $(POST_ODB) --out $(POST_WORK)/tests/broken_capture.odb \
	    > $(POST_WORK)/test_read_capture_copy.log 2>&1 || { cat $(POST_WORK)/test_read_capture_copy.log; exit 1; }
	@$(call post_expect,test_read_capture,$(POST_PYTHON) scripts/check_read_capture.py \
	    --odb $(POST_WORK)/tests/broken_capture.odb,"^FAIL  bank 3: capture register .*rd_data.*7.* from the north pin edge" \
	    "^FAIL  bank 5 A_ADDR\[0\]: driven by scan_out_mux_bank5")

# A strap segment at 100 mA, and a line cut short
test-em-dc:
	@mkdir -p $(POST_WORK)
	@$(call post_expect,test_em_dc_current,$(POST_PYTHON) scripts/check_em.py --odb $(POST_ODB) --lef $(POST_TECH_LEF) \
	    --net VDD tests/post_route/em_overcurrent.csv,"^FAIL  VDD TopMetal2 grid: 1\.5")
	@$(call post_expect,test_em_dc_parse,$(POST_PYTHON) scripts/check_em.py --odb $(POST_ODB) --lef $(POST_TECH_LEF) \
	    --net VDD tests/post_route/em_garbled.csv,"^FAIL  .*em_garbled.csv:7: cannot parse")

# The grid fed from the south VDD pad alone
test-ir-bist:
	@mkdir -p $(POST_WORK)
	@$(call post_expect,test_ir_bist,IR_ODB=$(POST_ODB) IR_SPEF=$(call post_spef,typ) IR_TREE=$(POST_TREE) \
	    IR_OUT=$(POST_WORK)/tests/ir_bist_one_pad IR_LIMITS=$(POST_LIMITS) IR_ACTIVITY=$(POST_ACTIVITY) \
	    IR_NETS=VDD IR_PADS=u_pad_south_vdd_0 $(POST_OPENROAD) -exit scripts/check_ir_bist.tcl,"^FAIL  ir bist: VDD drop [0-9.]+ % above")

# irq_n's inner net rerouted on TopMetal1, and a bist_done pin in the core
# The net into irq_n's pad is raised, whatever the flow named it (r10
# irq_n_out, r12 net2289, after a flow buffer).
test-signal-layers:
	@mkdir -p $(POST_WORK)/tests
	@$(POST_PYTHON) tests/post_route/raise_signal.py --odb $(POST_ODB) --out $(POST_WORK)/tests/raised_signal.odb \
	    > $(POST_WORK)/test_signal_layers_copy.log 2>&1 || { cat $(POST_WORK)/test_signal_layers_copy.log; exit 1; }
	@$(call post_expect,test_signal_layers,$(POST_PYTHON) scripts/check_signal_layers.py \
	    --odb $(POST_WORK)/tests/raised_signal.odb,"^FAIL  signal wires on Metal5 and below: 1 nets: [^ ]* on TopMetal1" \
	    "^FAIL  ports above Metal5 only on bond pads: 1: bist_done")

# Three damaged copies of the integration notes: two pads' orders swapped,
# a ball moved in the map, and a wrong pad cell
BOND_TESTS = $(POST_WORK)/tests/bond
test-bond-list:
	@mkdir -p $(BOND_TESTS)
	@sed -e 's/^\(``modem_data\[7\]``  *west   \)5 /\16 /' -e 's/^\(``modem_data\[6\]``  *west   \)6 /\15 /' \
	    doc/integration.rst > $(BOND_TESTS)/order.rst
	@sed -e '/^A    IOVDD/s/trib_data\[0\]/trib_data\[9\]/' doc/integration.rst > $(BOND_TESTS)/ball.rst
	@sed -e '/^``modem_clk``/s/sg13g2_IOPadIn``$$/sg13g2_IOPadOut4mA``/' doc/integration.rst > $(BOND_TESTS)/cell.rst
	@for copy in order ball cell; do \
	    if cmp -s doc/integration.rst $(BOND_TESTS)/$$copy.rst; then \
	        echo "test-bond-list: the $$copy copy is not damaged"; echo "0 passed, 1 failed"; exit 1; fi; \
	done
	@$(call post_expect,test_bond_order,$(POST_PYTHON) scripts/check_bond_list.py --odb $(POST_ODB) \
	    --doc $(BOND_TESTS)/order.rst,"^FAIL modem_data\[7\]: order 6 in the list")
	@$(call post_expect,test_bond_ball,$(POST_PYTHON) scripts/check_bond_list.py --odb $(POST_ODB) \
	    --doc $(BOND_TESTS)/ball.rst,"^FAIL ball A9: trib_data\[9\] in the map")
	@$(call post_expect,test_bond_cell,$(POST_PYTHON) scripts/check_bond_list.py --odb $(POST_ODB) \
	    --doc $(BOND_TESTS)/cell.rst,"^FAIL modem_clk: cell sg13g2_IOPadOut4mA in the list")

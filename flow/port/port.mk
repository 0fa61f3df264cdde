# ============================================================================
# port.mk : ORFS stages of the port partition
# ============================================================================

# Included by the top Makefile and run from the repository root, for example
# make port-place NUM_CORES=8

NUM_CORES ?= 4

PORT_WORK    = build/flow/port
PORT_RESULTS = $(PORT_WORK)/results/asap7/sarod_port/base
PORT_FLOW    = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/port/config.mk \
               WORK_HOME=$(PORT_WORK) NUM_CORES=$(NUM_CORES)

.PHONY: port-synth port-floorplan port-place port-cts port-route port-final

port-synth:
	$(PORT_FLOW) synth

port-floorplan: port-synth
	$(PORT_FLOW) floorplan

port-place: port-floorplan
	$(PORT_FLOW) place

# The stock step ends with the functional repair (4_1_cts.odb); shift hold
# is repaired in a session of its own, which writes 4_cts.odb
port-cts: port-place
	$(PORT_FLOW) $(PORT_RESULTS)/4_1_cts.odb
	$(MAKE) $(PORT_RESULTS)/4_cts.odb

$(PORT_RESULTS)/4_cts.odb: $(PORT_RESULTS)/4_1_cts.odb flow/port/cts_shift.tcl constraints/sarod_port_shift.sdc
	$(PORT_FLOW) run RUN_SCRIPT=flow/port/cts_shift.tcl RUN_LOG_NAME_STEM=4_2_cts_shift

port-route: port-cts
	$(PORT_FLOW) route

port-final: port-route
	$(PORT_FLOW) finish

# ----------------------------------------------------------------------------
# Shift hold ECO on the routed database (eco_hold.tcl), a flow variant of
# its own whose 6_1_fill.odb goes through the flow's final report and GDS
# ----------------------------------------------------------------------------

# Each round is a variant with its cone, setup and insert sessions, then
# the flow's final report and GDS. $(1) names the variant, $(2) the routed
# database that it starts from, $(3) settings of eco_hold.tcl. The router
# runs on a pinned thread count, since its result depends on the count:
# 14, as make signoff runs the whole partition (run port-route-3; 6 up to
# port-eco-4).
PORT_ECO_THREADS = 14
define port_eco_round
$(PORT_WORK)/results/asap7/sarod_port/$(1)/eco_cone.tsv: $(2) flow/port/eco_hold.tcl flow/common/eco_route.tcl constraints/sarod_port_shift.sdc
	mkdir -p $$(dir $$@)
	$(PORT_FLOW) NUM_CORES=$(PORT_ECO_THREADS) FLOW_VARIANT=$(1) ECO_SOURCE=$(abspath $(2)) $(3) run RUN_SCRIPT=flow/port/eco_hold.tcl RUN_LOG_NAME_STEM=6_eco_cone ECO_STEP=cone
	test -s $$@

$(PORT_WORK)/results/asap7/sarod_port/$(1)/eco_setup.tsv: $(PORT_WORK)/results/asap7/sarod_port/$(1)/eco_cone.tsv constraints/sarod_port_func.sdc
	$(PORT_FLOW) NUM_CORES=$(PORT_ECO_THREADS) FLOW_VARIANT=$(1) ECO_SOURCE=$(abspath $(2)) $(3) run RUN_SCRIPT=flow/port/eco_hold.tcl RUN_LOG_NAME_STEM=6_eco_setup ECO_STEP=setup
	test -s $$@

$(PORT_WORK)/results/asap7/sarod_port/$(1)/6_1_fill.odb: $(PORT_WORK)/results/asap7/sarod_port/$(1)/eco_setup.tsv
	$(PORT_FLOW) NUM_CORES=$(PORT_ECO_THREADS) FLOW_VARIANT=$(1) ECO_SOURCE=$(abspath $(2)) $(3) run RUN_SCRIPT=flow/port/eco_hold.tcl RUN_LOG_NAME_STEM=6_eco_insert ECO_STEP=insert
	test -f $$@
	cp $(PORT_RESULTS)/6_1_fill.sdc $$(dir $$@)6_1_fill.sdc

$(PORT_WORK)/results/asap7/sarod_port/$(1)/6_final.gds: $(PORT_WORK)/results/asap7/sarod_port/$(1)/6_1_fill.odb
	$(PORT_FLOW) FLOW_VARIANT=$(1) do-6_report do-gds
endef

# Round one (eco): delay cells for the crossing buffer's shift hold, to 8 ps
# at FF, and the whole partition routed again from its guides
PORT_ECO_RESULTS = $(PORT_WORK)/results/asap7/sarod_port/eco
$(eval $(call port_eco_round,eco,$(PORT_RESULTS)/6_final.odb,))

# Round two (eco2): the endpoints that round one's full reroute left under
# 0 ps (run port-eco-2: one, -0.95 ps in shift at FF) are taken towards 3 ps
# by swapping LVT cells on their paths for RVT twins, with no new routing
PORT_ECO2_RESULTS = $(PORT_WORK)/results/asap7/sarod_port/eco2
$(eval $(call port_eco_round,eco2,$(PORT_ECO_RESULTS)/6_final.odb,ECO_HOLD_TARGET=3 ECO_FIX_BELOW=0 ECO_FIX=swap))

.PHONY: port-eco port-eco2
port-eco: $(PORT_ECO_RESULTS)/6_final.gds
port-eco2: $(PORT_ECO2_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

# From the furthest database of the partition (placed, tree, routed, and
# the routed one after the ECO), so the top can start from the placed one.
# Each corner is written in a session of its own. The views, and the GDS of
# a final database, go to build/flow/port/views, which the top reads.
PORT_VIEWS_DIR = $(PORT_WORK)/views
PORT_VIEW_ODB ?= $(lastword $(wildcard $(PORT_RESULTS)/3_place.odb $(PORT_RESULTS)/4_cts.odb $(PORT_RESULTS)/6_final.odb $(PORT_ECO_RESULTS)/6_final.odb $(PORT_ECO2_RESULTS)/6_final.odb))

.PHONY: port-views
port-views:
	test -f "$(PORT_VIEW_ODB)"
	rm -rf $(PORT_VIEWS_DIR)
	mkdir -p $(PORT_VIEWS_DIR)
	for corner in slow typical fast; do \
	  PORT_VIEW_ODB=$(PORT_VIEW_ODB) PORT_VIEW_CORNER=$$corner PORT_VIEW_DIR=$(PORT_VIEWS_DIR) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/port/views.tcl || exit 1; \
	done
	if [ -f $(basename $(PORT_VIEW_ODB)).gds ]; then cp $(basename $(PORT_VIEW_ODB)).gds $(PORT_VIEWS_DIR)/6_final.gds; fi
	echo "$(PORT_VIEW_ODB)" > $(PORT_VIEWS_DIR)/source.txt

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
# its own: its 6_1_fill.odb goes through the flow's final report and GDS
# ----------------------------------------------------------------------------

PORT_ECO_RESULTS = $(PORT_WORK)/results/asap7/sarod_port/eco
PORT_ECO_FLOW    = $(PORT_FLOW) FLOW_VARIANT=eco ECO_SOURCE=$(abspath $(PORT_RESULTS))/6_final.odb

.PHONY: port-eco
port-eco: $(PORT_ECO_RESULTS)/6_final.gds

$(PORT_ECO_RESULTS)/eco_cone.tsv: $(PORT_RESULTS)/6_final.odb flow/port/eco_hold.tcl constraints/sarod_port_shift.sdc
	mkdir -p $(PORT_ECO_RESULTS)
	$(PORT_ECO_FLOW) run RUN_SCRIPT=flow/port/eco_hold.tcl RUN_LOG_NAME_STEM=6_eco_cone ECO_STEP=cone
	test -s $@

$(PORT_ECO_RESULTS)/eco_setup.tsv: $(PORT_ECO_RESULTS)/eco_cone.tsv constraints/sarod_port_func.sdc
	$(PORT_ECO_FLOW) run RUN_SCRIPT=flow/port/eco_hold.tcl RUN_LOG_NAME_STEM=6_eco_setup ECO_STEP=setup
	test -s $@

$(PORT_ECO_RESULTS)/6_1_fill.odb: $(PORT_ECO_RESULTS)/eco_setup.tsv
	$(PORT_ECO_FLOW) run RUN_SCRIPT=flow/port/eco_hold.tcl RUN_LOG_NAME_STEM=6_eco_insert ECO_STEP=insert
	test -f $@
	cp $(PORT_RESULTS)/6_1_fill.sdc $(PORT_ECO_RESULTS)/6_1_fill.sdc

$(PORT_ECO_RESULTS)/6_final.gds: $(PORT_ECO_RESULTS)/6_1_fill.odb
	$(PORT_ECO_FLOW) do-6_report do-gds

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

# From the furthest database of the partition (placed, tree, routed, and
# the routed one after the ECO), so the top can start from the placed one.
# Each corner is written in a session of its own. The views, and the GDS of
# a final database, go to build/flow/port/views, which the top reads.
PORT_VIEWS_DIR = $(PORT_WORK)/views
PORT_VIEW_ODB ?= $(lastword $(wildcard $(PORT_RESULTS)/3_place.odb $(PORT_RESULTS)/4_cts.odb $(PORT_RESULTS)/6_final.odb $(PORT_ECO_RESULTS)/6_final.odb))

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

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

port-cts: port-place
	$(PORT_FLOW) cts

port-route: port-cts
	$(PORT_FLOW) route

port-final: port-route
	$(PORT_FLOW) finish

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

# From the newest database of the partition, so the top can start from the
# placed one; each corner is written in a session of its own
PORT_VIEW_ODB ?= $(lastword $(wildcard $(PORT_RESULTS)/3_place.odb $(PORT_RESULTS)/4_cts.odb $(PORT_RESULTS)/6_final.odb))

.PHONY: port-views
port-views:
	test -f "$(PORT_VIEW_ODB)"
	for corner in slow typical fast; do \
	  PORT_VIEW_ODB=$(PORT_VIEW_ODB) PORT_VIEW_CORNER=$$corner PORT_VIEW_DIR=$(PORT_RESULTS) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/port/views.tcl || exit 1; \
	done

# ============================================================================
# top.mk : top level flow targets, run from the repository root
# ============================================================================

# For example: make top-place NUM_CORES=8, or with PORT_VIEWS=DIR to name
# another folder of partition views

NUM_CORES ?= 4
TOP_WORK  ?= $(CURDIR)/build/flow/top

TOP_FLOW_MAKE = $(MAKE) -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
  WORK_HOME=$(TOP_WORK) \
  SAROD_ROOT=$(CURDIR) \
  NUM_CORES=$(NUM_CORES) \
  $(if $(PORT_VIEWS),PORT_VIEWS=$(abspath $(PORT_VIEWS)))

.PHONY: top-synth top-floorplan top-place top-report top-picture top-cts top-route top-final top-clean

top-synth:
	$(TOP_FLOW_MAKE) synth

top-floorplan:
	$(TOP_FLOW_MAKE) floorplan

# Placement ends with the flow's optional timing repair on the placed
# database (3_6_place_repair_timing.odb)
top-place:
	$(TOP_FLOW_MAKE) place
	$(TOP_FLOW_MAKE) do-3_6_place_repair_timing

top-report:
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/top/report_place.tcl RUN_LOG_NAME_STEM=3_report

# Layout picture of the placed top
top-picture:
	PICTURE_ODB=$(TOP_WORK)/results/asap7/sarod_ckpt/base/3_6_place_repair_timing.odb \
	PICTURE_PPM=$(TOP_WORK)/sarod_ckpt_place.ppm \
	openroad -no_init -exit scripts/layout_picture.tcl
	convert $(TOP_WORK)/sarod_ckpt_place.ppm runs/sarod_ckpt_place.png

top-cts:
	$(TOP_FLOW_MAKE) cts

top-route:
	$(TOP_FLOW_MAKE) route

top-final:
	$(TOP_FLOW_MAKE) finish

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects

# ============================================================================
# top.mk : top level flow targets, run from the repository root
# ============================================================================

# PORT_VIEWS may name another folder of partition views

NUM_CORES ?= 4
TOP_WORK  ?= $(CURDIR)/build/flow/top

TOP_FLOW_MAKE = $(MAKE) -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
  WORK_HOME=$(TOP_WORK) \
  SAROD_ROOT=$(CURDIR) \
  NUM_CORES=$(NUM_CORES) \
  $(if $(PORT_VIEWS),PORT_VIEWS=$(abspath $(PORT_VIEWS)))

.PHONY: top-synth top-floorplan top-place top-report top-picture top-cts top-route top-route-picture top-final top-layout top-clean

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

# The tree starts from the repaired placement. After the stock step (with
# cts.tcl as its hook) come hold repair at the fast corner alone, hold
# repair in shift timing, removal repair in shift at the fast corner alone
# and a check of functional timing. Each is a separate session, since two
# corners mix cfg_clk's latency and the two modes' SDCs cannot be loaded
# one after the other.
TOP_RESULTS_DIR = $(TOP_WORK)/results/asap7/sarod_ckpt/$(or $(FLOW_VARIANT),base)

top-cts:
	cp -p $(TOP_RESULTS_DIR)/3_6_place_repair_timing.odb $(TOP_RESULTS_DIR)/3_place.odb
	$(TOP_FLOW_MAKE) do-4_1_cts
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/top/cts_cfg_hold.tcl RUN_LOG_NAME_STEM=4_2_cts_cfg_hold CORNERS=fast
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/top/cts_shift.tcl RUN_LOG_NAME_STEM=4_3_cts_shift
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/top/cts_removal.tcl RUN_LOG_NAME_STEM=4_3_cts_removal CORNERS=fast
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/top/cts_check.tcl RUN_LOG_NAME_STEM=4_4_cts_check
	cp $(TOP_RESULTS_DIR)/4_4_cts_check.odb $(TOP_RESULTS_DIR)/4_cts.odb

# Each stage target reruns its stage from the previous one's results. After
# global route, eco.tcl repairs slew and setup at SS, then hold at FF alone
# on what that added, then removal in shift at FF (5_1_grt_flow.odb keeps
# the flow's database), and detailed routing takes the result.
top-route:
	$(TOP_FLOW_MAKE) do-5_1_grt
	$(MAKE) top-route-eco
	$(TOP_FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp -p $(TOP_RESULTS_DIR)/5_route.odb $(TOP_RESULTS_DIR)/5_route_flow.odb

.PHONY: top-route-eco
top-route-eco:
	cp -p $(TOP_RESULTS_DIR)/5_1_grt.odb $(TOP_RESULTS_DIR)/5_1_grt_flow.odb
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=5_1_grt_eco \
	  ECO_SOURCE=$(TOP_RESULTS_DIR)/5_1_grt_flow.odb ECO_OUT=$(TOP_RESULTS_DIR)/5_1_grt_setup.odb
	test $(TOP_RESULTS_DIR)/5_1_grt_setup.odb -nt $(TOP_RESULTS_DIR)/5_1_grt_flow.odb
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=5_1_grt_eco_hold ECO_MODE=hold \
	  ECO_SOURCE=$(TOP_RESULTS_DIR)/5_1_grt_setup.odb ECO_OUT=$(TOP_RESULTS_DIR)/5_1_grt_hold.odb
	test $(TOP_RESULTS_DIR)/5_1_grt_hold.odb -nt $(TOP_RESULTS_DIR)/5_1_grt_setup.odb
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=5_1_grt_eco_removal ECO_MODE=removal \
	  ECO_SOURCE=$(TOP_RESULTS_DIR)/5_1_grt_hold.odb ECO_OUT=$(TOP_RESULTS_DIR)/5_1_grt.odb
	test $(TOP_RESULTS_DIR)/5_1_grt.odb -nt $(TOP_RESULTS_DIR)/5_1_grt_hold.odb

# Hold delay cells on the routed top (eco_hold.tcl), first after detailed
# routing. Six sessions (eco_hold_need.tcl) time 5_route_flow.odb on its
# extracted wires, FF and TT first and then SS, which reads their paths;
# eco_hold.tcl puts BUFx2 chains in front of the missing endpoints and
# stronger drivers on the pins near the slew limit, and routes the changed
# nets again. When that route stalls, it writes the placed database, and
# eco_hold_route.tcl routes every net again in a session of its own, on the
# database's global routes and, if that does not end clean, on a new global
# route. Six sessions time the result, and eco_hold_compare.py keeps it
# when no session's hold got worse, no more pins are over the slew limit
# and SS setup lost no more than the swap stage after it can take back. A
# list that cannot be read stops the stage. 5_route_held.odb and its SPEF
# are the result, or the flow's database when no cell is kept.
ECO_HOLD_NEED = $(TOP_FLOW_MAKE) run NUM_CORES=2 RUN_SCRIPT=$(CURDIR)/flow/top/eco_hold_need.tcl
ECO_HOLD_ROUTE = $(TOP_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_hold_route.tcl

define eco_hold_sessions
	rm -rf $(1) && mkdir -p $(1)
	pids=""; for check in func:fast func:typical shift:fast shift:typical; do \
	  $(ECO_HOLD_NEED) RUN_LOG_NAME_STEM=5_5_$(notdir $(1))_$$(echo $$check | tr : _) ECO_SOURCE=$(2) ECO_SPEF=$(3) \
	    ECO_MODE=$${check%:*} ECO_CORNER=$${check#*:} ECO_NEED_DIR=$(1) > /dev/null & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || exit 1; done
	pids=""; for mode in func shift; do \
	  $(ECO_HOLD_NEED) RUN_LOG_NAME_STEM=5_5_$(notdir $(1))_$${mode}_slow ECO_SOURCE=$(2) ECO_SPEF=$(3) \
	    ECO_MODE=$$mode ECO_CORNER=slow ECO_NEED_DIR=$(1) > /dev/null & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || exit 1; done
endef

# eco_hold_stage SOURCE,SPEF,STEM,RESULT,TOLERANCE: the stage on SOURCE and
# its SPEF, with its lists in eco_STEM_before and eco_STEM_after, written
# as RESULT.odb and RESULT.spef, or SOURCE and SPEF when no cell is kept
define eco_hold_stage
	rm -f $(TOP_RESULTS_DIR)/5_route_$(3).odb $(TOP_RESULTS_DIR)/5_route_$(3).spef \
	  $(TOP_RESULTS_DIR)/5_route_$(3)_placed.odb $(TOP_RESULTS_DIR)/$(4).odb $(TOP_RESULTS_DIR)/$(4).spef
	$(call eco_hold_sessions,$(TOP_RESULTS_DIR)/eco_$(3)_before,$(1),$(2))
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_hold.tcl RUN_LOG_NAME_STEM=5_5_route_$(3) \
	  ECO_SOURCE=$(1) ECO_OUT=$(TOP_RESULTS_DIR)/5_route_$(3).odb \
	  ECO_SOURCE_SPEF=$(2) ECO_OUT_SPEF=$(TOP_RESULTS_DIR)/5_route_$(3).spef \
	  ECO_NEED_DIR=$(TOP_RESULTS_DIR)/eco_$(3)_before
	if [ -f $(TOP_RESULTS_DIR)/5_route_$(3)_placed.odb ]; then \
	  $(ECO_HOLD_ROUTE) ECO_SOURCE=$(TOP_RESULTS_DIR)/5_route_$(3)_placed.odb ECO_OUT=$(TOP_RESULTS_DIR)/5_route_$(3).odb \
	    ECO_OUT_SPEF=$(TOP_RESULTS_DIR)/5_route_$(3).spef RUN_LOG_NAME_STEM=5_5_route_$(3)_guides ECO_HOLD_ROUTE=guides || \
	  $(ECO_HOLD_ROUTE) ECO_SOURCE=$(TOP_RESULTS_DIR)/5_route_$(3)_placed.odb ECO_OUT=$(TOP_RESULTS_DIR)/5_route_$(3).odb \
	    ECO_OUT_SPEF=$(TOP_RESULTS_DIR)/5_route_$(3).spef RUN_LOG_NAME_STEM=5_5_route_$(3)_fresh ECO_HOLD_ROUTE=fresh || exit 1; \
	fi
	$(call eco_hold_sessions,$(TOP_RESULTS_DIR)/eco_$(3)_after,$(TOP_RESULTS_DIR)/5_route_$(3).odb,$(TOP_RESULTS_DIR)/5_route_$(3).spef)
	python3 flow/top/eco_hold_compare.py $(TOP_RESULTS_DIR)/eco_$(3)_before $(TOP_RESULTS_DIR)/eco_$(3)_after $(5); \
	rc=$$?; if [ $$rc -eq 0 ]; then \
	  cp -p $(TOP_RESULTS_DIR)/5_route_$(3).odb $(TOP_RESULTS_DIR)/$(4).odb; \
	  cp -p $(TOP_RESULTS_DIR)/5_route_$(3).spef $(TOP_RESULTS_DIR)/$(4).spef; \
	elif [ $$rc -eq 1 ]; then echo "eco hold stage $(3): the delay cells made a session worse, so none is kept"; \
	  cp -p $(1) $(TOP_RESULTS_DIR)/$(4).odb; \
	  cp -p $(2) $(TOP_RESULTS_DIR)/$(4).spef; \
	else exit 1; fi
endef

.PHONY: top-route-hold
top-route-hold:
	test -f $(TOP_RESULTS_DIR)/5_route_flow.odb
	rm -f $(TOP_RESULTS_DIR)/5_route_flow.spef
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/top/extract.tcl RUN_LOG_NAME_STEM=5_5_route_extract \
	  ECO_SOURCE=$(TOP_RESULTS_DIR)/5_route_flow.odb ECO_OUT_SPEF=$(TOP_RESULTS_DIR)/5_route_flow.spef
	$(call eco_hold_stage,$(TOP_RESULTS_DIR)/5_route_flow.odb,$(TOP_RESULTS_DIR)/5_route_flow.spef,hold,5_route_held,15.0)

# Functional setup repair on the routed top by threshold-voltage swaps
# alone (eco_routed.tcl), after the hold stage and on its extracted wires,
# so that no net is routed again. On top-route-3 the incremental detailed
# route stopped on a segmentation fault. Each round's swaps are judged in
# six sessions side by side, one per mode and corner (eco_check.tcl, logs
# in the logs folder), and the swapped cells on paths that they broke are
# kept out of the next round. The swapped database is written as
# 5_route.odb, from which top-final goes on. When the last round still
# breaks a path, no swap is applied and 5_route.odb is the hold stage's.
# In run top-route-6 round one gained 5.8 ps of setup but broke hold at FF,
# and rounds two and three each broke four setup endpoints at SS.
# ECO_TRIAL=1 runs the rounds and writes no 5_route.odb.
ECO_CHECKS = func:slow func:typical func:fast shift:slow shift:typical shift:fast
ECO_ROUNDS = 3
ECO_FIX_SOURCE = $(TOP_RESULTS_DIR)/5_route_held.odb
ECO_FLOW   = $(TOP_FLOW_MAKE) run ECO_SOURCE=$(ECO_FIX_SOURCE) ECO_SPEF=$(TOP_RESULTS_DIR)/5_route_held.spef

.PHONY: top-route-fix
top-route-fix:
	test -f $(ECO_FIX_SOURCE)
	test -f $(TOP_RESULTS_DIR)/5_route_held.spef
	rm -f $(TOP_RESULTS_DIR)/eco_keep.txt $(TOP_RESULTS_DIR)/eco_check_*.txt $(TOP_RESULTS_DIR)/eco_reject_*.txt \
	  $(TOP_RESULTS_DIR)/5_route_swap.odb
	for round in $$(seq $(ECO_ROUNDS)); do \
	  $(ECO_FLOW) RUN_SCRIPT=$(CURDIR)/flow/top/eco_routed.tcl RUN_LOG_NAME_STEM=5_4_route_eco_$$round || exit 1; \
	  pids=""; \
	  for check in $(ECO_CHECKS); do \
	    $(ECO_FLOW) RUN_SCRIPT=$(CURDIR)/flow/top/eco_check.tcl \
	      RUN_LOG_NAME_STEM=5_4_route_eco_$${round}_$$(echo $$check | tr : _) \
	      ECO_MODE=$${check%:*} ECO_CORNER=$${check#*:} > /dev/null & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || exit 1; done; \
	  test $$(cat $(TOP_RESULTS_DIR)/eco_check_*.txt | wc -l) -eq $(words $(ECO_CHECKS)) || exit 1; \
	  cat $(TOP_RESULTS_DIR)/eco_check_*.txt; \
	  grep -q '^fail' $(TOP_RESULTS_DIR)/eco_check_*.txt || break; \
	  if [ $$round -eq $(ECO_ROUNDS) ]; then \
	    echo "top-route-fix: swaps still break paths after $(ECO_ROUNDS) rounds, so none is applied"; \
	    rm -f $(TOP_RESULTS_DIR)/5_route_swap.odb; break; \
	  fi; \
	  cat $(TOP_RESULTS_DIR)/eco_reject_*.txt >> $(TOP_RESULTS_DIR)/eco_keep.txt; \
	done
	if [ -n "$(ECO_TRIAL)" ]; then echo "top-route-fix: trial run and no 5_route.odb written"; \
	elif [ -f $(TOP_RESULTS_DIR)/5_route_swap.odb ]; then cp -p $(TOP_RESULTS_DIR)/5_route_swap.odb $(TOP_RESULTS_DIR)/5_route.odb; \
	else cp -p $(ECO_FIX_SOURCE) $(TOP_RESULTS_DIR)/5_route.odb; fi
	[ -n "$(ECO_TRIAL)" ] || cp -p $(TOP_RESULTS_DIR)/5_route.odb $(TOP_RESULTS_DIR)/5_route_fix.odb

# The last hold misses and slew pins, on the swapped database and the hold
# stage's wires, which the swaps do not change. The same stage with aims
# of 1 ps, so that only the endpoints that still miss take cells (run
# top-route-12: scan_out[1], whose chain of 6 cells the first stage cut to
# 4), and setup at SS may lose no more than 2 ps, since no swap stage
# follows. Its result is 5_route.odb, from which top-final goes on.
.PHONY: top-route-touch
top-route-touch: export ECO_HOLD_AIM = fast 1.0 typical 1.0 slow 1.0
top-route-touch: export ECO_HOLD_SPLIT_LOADS = 32
top-route-touch:
	test -f $(TOP_RESULTS_DIR)/5_route_fix.odb
	$(call eco_hold_stage,$(TOP_RESULTS_DIR)/5_route_fix.odb,$(TOP_RESULTS_DIR)/5_route_held.spef,touch,5_route_touched,2.0)
	cp -p $(TOP_RESULTS_DIR)/5_route_touched.odb $(TOP_RESULTS_DIR)/5_route.odb

# Congestion map of the global route, in the reports folder
top-route-picture:
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/top/route_picture.tcl RUN_LOG_NAME_STEM=5_1_grt_picture

# The GDS stops at a missing partition layout, which the partition's views
# folder holds once it is routed
TOP_PORT_GDS = $(or $(PORT_VIEWS),build/flow/port/views)/6_final.gds

top-final:
	$(TOP_FLOW_MAKE) do-finish
	test -f $(TOP_PORT_GDS) || { echo "top-final: no partition layout $(TOP_PORT_GDS)"; exit 1; }
	$(TOP_FLOW_MAKE) do-gds

# The whole layout again from the synthesized netlist. 1_synth.odb is made
# again first. It holds the partition's master as the LEF gave it then, and
# do-floorplan does not check its inputs' dates, so top-route-2 was laid out
# on the footprint of an earlier outline (79.949 x 47.21 um for 80.231 x
# 56.058 um), which sign-off's macros check found. For example, on new
# partition views: make top-layout NUM_CORES=6 PORT_VIEWS=DIR
top-layout:
	$(TOP_FLOW_MAKE) do-1_synth
	$(TOP_FLOW_MAKE) do-floorplan
	$(TOP_FLOW_MAKE) do-place
	$(TOP_FLOW_MAKE) do-3_6_place_repair_timing
	$(MAKE) top-cts
	$(MAKE) top-route
	$(MAKE) top-route-hold
	$(MAKE) top-route-fix
	$(MAKE) top-route-touch
	$(MAKE) top-final

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects

# Clock stage errors of the tree's wire model, measured on a routed top
# (flow/top/clock_calibration.tcl). CALIBRATION_RUN names the run whose
# database it reads; the table is committed and read by the tree stage.
CALIBRATION_RUN ?=
.PHONY: top-clock-calibration
top-clock-calibration:
	test -n "$(CALIBRATION_RUN)" || { echo "top-clock-calibration: set CALIBRATION_RUN to the routed run's name"; exit 1; }
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/top/clock_calibration.tcl RUN_LOG_NAME_STEM=clock_calibration \
	  CALIBRATION_ODB=$(TOP_RESULTS_DIR)/6_final.odb CALIBRATION_SPEF=$(TOP_RESULTS_DIR)/6_final.spef \
	  CALIBRATION_OUT=$(CURDIR)/flow/top/clock_calibration.tsv CALIBRATION_RUN="$(CALIBRATION_RUN)"

# ============================================================================
# Makefile : model, bench, flow and sign-off targets
# ============================================================================

SHELL     := /bin/bash
NUM_CORES ?= 8
JOBS      ?= 8

export FLOW_HOME ?= /opt/orfs/flow

include flow/port/port.mk
include flow/top/top.mk
include flow/views.mk

PORT_CFG  = signoff/sarod_port.toml
TOP_CFG   = signoff/sarod_ckpt.toml

.PHONY: all ci ci-function ci-coverage ci-layout model bench coverage mutants port-picture place-check top-floorplan-check early signoff signoff-port signoff-top clean

all: ci

# ============================================================================
# Models
# ============================================================================

model:
	$(MAKE) -C models model

# ============================================================================
# Function: lock, design, bench and mutants at both levels
# ============================================================================

bench:
	signoff run $(TOP_CFG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench_top
	signoff run $(PORT_CFG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench_port

coverage:
	signoff run $(TOP_CFG) --only coverage -j $(JOBS) --out build/signoff/coverage_top
	signoff run $(PORT_CFG) --only coverage -j $(JOBS) --out build/signoff/coverage_port

mutants:
	signoff run $(TOP_CFG) --only mutants -j $(JOBS) --out build/signoff/mutants_top
	signoff run $(PORT_CFG) --only mutants -j $(JOBS) --out build/signoff/mutants_port

# ============================================================================
# Placement checks: partition through placement, top floorplan, early sign-off
# ============================================================================

PORT_GPL_ODB = $(PORT_RESULTS)/3_3_place_gp.odb
TOP_RESULTS  = $(TOP_WORK)/results/asap7/sarod_ckpt/base
# Final databases: the partition after its two routed ECO rounds, the top
PORT_FINAL   = $(PORT_ECO2_RESULTS)
TOP_FINAL    = $(TOP_RESULTS)
TOP_SYNTH_V  = $(TOP_RESULTS)/1_2_yosys.v

place-check: port-place
	scripts/check_floorplan_cases.sh $(PORT_RESULTS)/3_place.odb

top-floorplan-check: port-views
	$(MAKE) top-floorplan
	FLOORPLAN_ODB=$(TOP_RESULTS)/2_floorplan.odb openroad -no_init -exit scripts/check_floorplan_top.tcl

port-views: port-place

port-picture:
	PICTURE_ODB=$(PORT_RESULTS)/3_place.odb PICTURE_PPM=$(PORT_WORK)/sarod_port_place.ppm \
	  openroad -no_init -exit scripts/layout_picture.tcl
	convert $(PORT_WORK)/sarod_port_place.ppm runs/sarod_port_place.png

early: place-check top-floorplan-check
	signoff run $(PORT_CFG) --early $(PORT_GPL_ODB) -j $(JOBS) --out build/signoff/early_port
	signoff run $(TOP_CFG) --early $(TOP_SYNTH_V) -j $(JOBS) --out build/signoff/early_top

# ============================================================================
# Metrics: hold buffers, SLVT share, utilization and top channels
# ============================================================================

# Every script runs after a miss too, so that all figures are printed
METRICS_PORT_ODB ?= $(PORT_FINAL)/6_final.odb
METRICS_TOP_ODB  ?= $(TOP_FINAL)/6_final.odb

.PHONY: metrics metrics-port metrics-cases

metrics-port:
	status=0; \
	for script in hold_buffers slvt_share utilization; do \
	  METRICS_LEVEL=port METRICS_ODB=$(METRICS_PORT_ODB) \
	    openroad -exit -no_init -threads 1 scripts/$$script.tcl || status=1; \
	done; \
	exit $$status

metrics:
	status=0; \
	for script in hold_buffers slvt_share utilization; do \
	  METRICS_LEVEL=top METRICS_ODB=$(METRICS_TOP_ODB) METRICS_PORT_ODB=$(METRICS_PORT_ODB) \
	    openroad -exit -no_init -threads 1 scripts/$$script.tcl || status=1; \
	done; \
	exit $$status

metrics-cases:
	tests/metrics/run_cases.sh

# The routed hold ECO's comparison (flow/top/eco_hold_compare.py) on bad lists
.PHONY: eco-hold-cases
eco-hold-cases:
	tests/top/eco_hold_cases.sh

# ============================================================================
# Scan shift and unknown-after-reset checks
# ============================================================================

SCAN_STAGE    ?= 6_final
SCAN_PORT_ODB ?= $(if $(filter 6_final,$(SCAN_STAGE)),$(PORT_FINAL),$(PORT_RESULTS))/$(SCAN_STAGE).odb
SCAN_TOP_ODB  ?= $(if $(filter 6_final,$(SCAN_STAGE)),$(TOP_FINAL),$(TOP_RESULTS))/$(SCAN_STAGE).odb
SCAN_PORT_V   ?= build/scan/sarod_port_$(SCAN_STAGE).v
SCAN_TOP_V    ?= build/scan/sarod_ckpt_$(SCAN_STAGE).v

.PHONY: scan-shift scan-shift-port xprop

$(SCAN_PORT_V): $(SCAN_PORT_ODB) scripts/scan_shift_netlist.tcl
	SCAN_ODB=$< SCAN_NETLIST=$@ openroad -no_init -threads 1 -exit scripts/scan_shift_netlist.tcl

$(SCAN_TOP_V): $(SCAN_TOP_ODB) scripts/scan_shift_netlist.tcl
	SCAN_ODB=$< SCAN_NETLIST=$@ openroad -no_init -threads 1 -exit scripts/scan_shift_netlist.tcl

# Every step runs, and any failure fails the target
scan-shift-port: $(SCAN_PORT_V)
	status=0; \
	tests/scan/run.sh || status=1; \
	scripts/scan_shift.py $(SCAN_PORT_V) --work build/scan/port_$(SCAN_STAGE) || status=1; \
	exit $$status

scan-shift: $(SCAN_PORT_V) $(SCAN_TOP_V)
	status=0; \
	tests/scan/run.sh || status=1; \
	scripts/scan_shift.py $(SCAN_PORT_V) --work build/scan/port_$(SCAN_STAGE) || status=1; \
	scripts/scan_shift.py $(SCAN_TOP_V) $(SCAN_PORT_V) --model models/fakeram_256x128.v \
	  --work build/scan/top_$(SCAN_STAGE) || status=1; \
	exit $$status

xprop:
	tests/xprop/run.sh

# The functional SDC's false setup paths from the scan inputs rest on this
# check of the final netlists (scripts/scan_inputs.tcl): every register
# that a scan input reaches takes it on SI with SE held at 0. Its cases
# show it failing on a captured input, a free enable and an output port.
.PHONY: scan-inputs scan-inputs-cases
scan-inputs:
	scripts/scan_inputs.sh check

scan-inputs-cases:
	scripts/scan_inputs.sh cases

# The marker epoch check at the log: the top bench on clean RTL and on a
# copy that compares against the expected epoch of the cycle before, and
# the log control's equivalence with its enable-check form
.PHONY: epoch-cases
epoch-cases:
	tests/top/bench_cases.sh
	$(MAKE) -C tests/log equiv

# ============================================================================
# Layout checks beyond the sign-off's drc windows
# ============================================================================

# The flow's deck on the whole die of each level (scripts/drc_full_die.py),
# judged by the sign-off's own set of rules that stock blocks break, and the
# gaps at short edges on M1 to M3 that the deck does not see
# (scripts/short_edge_gaps.py). Both levels run after a miss too, so that
# every figure is printed.
DRC_JOBS      ?= 8
DRC_PYTHON    ?= $(or $(PYTHON_EXE),python3)
DRC_PORT_GDS  ?= $(PORT_FINAL)/6_final.gds
DRC_TOP_GDS   ?= $(TOP_FINAL)/6_final.gds

.PHONY: drc-full short-edges drc-cases
drc-full:
	status=0; \
	$(DRC_PYTHON) scripts/drc_full_die.py $(DRC_PORT_GDS) sarod_port build/drc_full/sarod_port \
	  --threads $(DRC_JOBS) || status=1; \
	$(DRC_PYTHON) scripts/drc_full_die.py $(DRC_TOP_GDS) sarod_ckpt build/drc_full/sarod_ckpt \
	  --threads $(DRC_JOBS) || status=1; \
	exit $$status

short-edges:
	status=0; \
	$(DRC_PYTHON) scripts/short_edge_gaps.py $(DRC_PORT_GDS) sarod_port build/short_edges/sarod_port \
	  --jobs $(DRC_JOBS) || status=1; \
	$(DRC_PYTHON) scripts/short_edge_gaps.py $(DRC_TOP_GDS) sarod_ckpt build/short_edges/sarod_ckpt \
	  --jobs $(DRC_JOBS) || status=1; \
	exit $$status

drc-cases:
	PYTHON_EXE=$(DRC_PYTHON) tests/drc/short_edge_cases.sh
	PYTHON_EXE=$(DRC_PYTHON) tests/drc/drc_full_die_cases.sh

# ============================================================================
# Flat timing and clock report
# ============================================================================

# Final netlists and SPEF of both levels, unless FLAT_TOP_V, FLAT_TOP_SPEF,
# FLAT_PORT_V and FLAT_PORT_SPEF (or FLAT_TOP_ODB and FLAT_PORT_ODB) name
# others
FLAT_JOBS ?= 1

.PHONY: flat-sessions flat-timing flat-cases clock-report clock-tests

# The clock report reads the same sessions and depends on them alone, so
# that it still runs under make -k after a failing slack verdict
flat-sessions:
	FLAT_JOBS=$(FLAT_JOBS) scripts/flat_run.sh sessions

flat-timing: flat-sessions
	scripts/flat_run.sh verdict

flat-cases:
	tests/flat/run_cases.sh

clock-report: flat-sessions
	FLAT_JOBS=$(FLAT_JOBS) scripts/flat_run.sh clocks

clock-tests:
	tests/clock/run.sh

# ============================================================================
# CI and sign-off
# ============================================================================

# Function, coverage and layout checks. .ci/run starts the bench, mutant,
# coverage and layout runs below as four parallel makes (-j) side by side,
# because each signoff run spends most of its time in one single-threaded
# C++ compile of the bench. The flow's stages stay serial in each flow target.
ci: ci-function ci-coverage ci-layout scan-inputs-cases

CI_CFG_top  = $(TOP_CFG)
CI_CFG_port = $(PORT_CFG)

.PHONY: ci-bench-top ci-bench-port ci-mutants-top ci-mutants-port ci-coverage-top ci-coverage-port
.PHONY: ci-early-port ci-top-synth ci-early-top ci-top-floorplan

ci-function: ci-bench-top ci-bench-port ci-mutants-top ci-mutants-port

ci-coverage: ci-coverage-top ci-coverage-port

ci-bench-top ci-bench-port: ci-bench-%:
	signoff run $(CI_CFG_$*) --only lock,design,bench -j $(JOBS) --out build/signoff/bench_$*

ci-mutants-top ci-mutants-port: ci-mutants-%:
	signoff run $(CI_CFG_$*) --only mutants -j $(JOBS) --out build/signoff/mutants_$*

ci-coverage-top ci-coverage-port: ci-coverage-%:
	signoff run $(CI_CFG_$*) --only coverage -j $(JOBS) --out build/signoff/coverage_$*

# Layout: the partition through placement, then its early run and floorplan
# cases beside its views and the top's synthesis, then the top's early run
# on its netlist beside the top floorplan
ci-layout: place-check ci-early-port ci-early-top ci-top-floorplan

ci-early-port: port-place
	signoff run $(PORT_CFG) --early $(PORT_GPL_ODB) -j $(JOBS) --out build/signoff/early_port

ci-top-synth: port-views
	$(MAKE) top-synth

ci-early-top: ci-top-synth
	signoff run $(TOP_CFG) --early $(TOP_SYNTH_V) -j $(JOBS) --out build/signoff/early_top

ci-top-floorplan: ci-top-synth
	$(MAKE) top-floorplan
	FLOORPLAN_ODB=$(TOP_RESULTS)/2_floorplan.odb openroad -no_init -exit scripts/check_floorplan_top.tcl

# One level at a time. The ECO rounds start from the routed partition's
# 6_final.odb, which has no rule of its own, so each round is made in order.
signoff-port:
	$(MAKE) port-final
	$(MAKE) port-eco
	$(MAKE) port-eco2
	signoff run $(PORT_CFG) -j $(JOBS)

port-handoff:
	$(MAKE) port-final
	$(MAKE) port-eco
	$(MAKE) port-eco2
	$(MAKE) port-views

signoff-top: port-handoff
	$(MAKE) top-synth
	$(MAKE) top-layout
	signoff run $(TOP_CFG) -j $(JOBS)

# Both levels to GDS, sign-off with its release bars, and the project's
# checks, in stages side by side (scripts/signoff_all.sh). Each stage runs
# after a miss, so that every figure is printed, and the target fails if
# any stage failed.
signoff:
	scripts/signoff_all.sh

clean:
	rm -rf build/flow build/signoff build/check_floorplan build/flat build/scan build/xprop build/metrics

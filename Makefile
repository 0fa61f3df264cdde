# ============================================================================
# Makefile : model, bench, flow and sign-off targets
# ============================================================================

SHELL     := /bin/bash
NUM_CORES ?= 8
JOBS      ?= 8

export FLOW_HOME ?= /opt/orfs/flow

include flow/port/port.mk
include flow/top/top.mk

PORT_CFG  = signoff/sarod_port.toml
TOP_CFG   = signoff/sarod_ckpt.toml

.PHONY: all ci ci-function ci-layout model bench mutants port-picture place-check top-floorplan-check early signoff signoff-port signoff-top clean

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

mutants:
	signoff run $(TOP_CFG) --only mutants -j $(JOBS) --out build/signoff/mutants_top
	signoff run $(PORT_CFG) --only mutants -j $(JOBS) --out build/signoff/mutants_port

# ============================================================================
# Placement checks: partition through placement, top floorplan, early sign-off
# ============================================================================

PORT_GPL_ODB = $(PORT_RESULTS)/3_3_place_gp.odb
TOP_RESULTS  = $(TOP_WORK)/results/asap7/sarod_ckpt/base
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
# CI and sign-off
# ============================================================================

# Function and layout checks; .ci/run starts the two side by side
ci: ci-function ci-layout

ci-function: bench
	$(MAKE) mutants

ci-layout: early

signoff-port: port-final
	signoff run $(PORT_CFG) -j $(JOBS)

signoff-top: signoff-port top-final
	signoff run $(TOP_CFG) -j $(JOBS)

signoff: signoff-top

clean:
	rm -rf build/flow build/signoff build/check_floorplan

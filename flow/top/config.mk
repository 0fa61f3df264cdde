# ============================================================================
# config.mk : ORFS settings for the top level sarod_ckpt
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = sarod_ckpt
export DESIGN_NICKNAME = sarod_ckpt

export SAROD_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TOP_FLOW           = $(SAROD_ROOT)/flow/top
ASAP7_DIR          = $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

# The kit's technology LEF with the design rule manual's gaps at short edges
# on M2 and M3 (flow/common/tech_lef.py), written outside the repository
# whenever a flow stage reads this file, and only on a change of content
SAROD_TECH_LEF := $(SAROD_ROOT)/build/tech/asap7_tech_short_edges.lef
ifneq ($(shell python3 $(SAROD_ROOT)/flow/common/tech_lef.py $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(SAROD_TECH_LEF) && echo ok),ok)
$(error flow/common/tech_lef.py could not write $(SAROD_TECH_LEF))
endif
override export TECH_LEF = $(SAROD_TECH_LEF)

# ----------------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------------
PORT_VIEWS    ?= $(SAROD_ROOT)/build/flow/port/views
PORT_LEF      ?= $(PORT_VIEWS)/sarod_port.lef
PORT_LIB_SLOW ?= $(PORT_VIEWS)/sarod_port_slow.lib
PORT_LIB_FAST ?= $(PORT_VIEWS)/sarod_port_fast.lib

ifeq ($(wildcard $(PORT_LEF)),)
  $(error partition abstract $(PORT_LEF) not found; set PORT_VIEWS)
endif

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The partition's sources are read only to elaborate its ports, and it
# stays a black box, timed by its abstract
TOP_RTL ?= $(sort $(wildcard $(SAROD_ROOT)/rtl/common/*.sv)) \
           $(sort $(wildcard $(SAROD_ROOT)/rtl/top/*.sv)) \
           $(sort $(wildcard $(SAROD_ROOT)/rtl/port/*.sv))

export VERILOG_FILES          = $(TOP_RTL)
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_BLACKBOXES       = sarod_port
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_blackbox.tcl
export SDC_FILE               = $(SAROD_ROOT)/constraints/sarod_ckpt_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888
export CORNER                 = WC

# The platform's adder map builds ripple chains of half adders, which put
# 15 HAxp5 cells in each 16-bit counter increment (1.2 ns at SS). Left
# empty, Yosys maps adders with its Kogge-Stone carry tree.
export ADDER_MAP_FILE =

# RVT gives the flip-flops and clock buffers, LVT is there for repair on
# critical paths. No SLVT, so the specification's 25% SLVT limit holds.
export ASAP7_USE_VT = RVT LVT

# The platform assigns DONT_USE_CELLS after this file is read, so the list is
# forced here. DFFHQx4 is barred because it has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram_256x128.lef $(PORT_LEF)
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib

# Timing corners after synthesis. The partition's Liberty joins only here,
# because in synthesis it would meet the FIFO_DEPTH parameter on its
# instances, so Yosys keeps the partition as a black box from its RTL ports.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PORT_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PORT_LIB_FAST)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Sizes in um, read by floorplan.tcl as well
export TOP_EDGE        = 1.08
export TOP_SOUTH       = 4.32
export TOP_PORT_GAP    = 3.0
export TOP_CHANNEL     = 10.8
export TOP_PIN_CHANNEL = 6.0
export TOP_BACK_GAP    = 2.0
export TOP_NORTH       = 36.0
export TOP_ASPECT      = 1.7

# The die follows from the partition and SRAM outlines. Each port's column
# is the wider of its partition with its gap and its four SRAMs with their
# pin channels and gaps. Above the partitions lie the middle channel, the
# SRAM row and the north region. The north region takes the height that
# the 1.7:1 outline leaves, and at least TOP_NORTH.
PORT_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(PORT_LEF))
SRAM_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(ASAP7_DIR)/lef/fakeram_256x128.lef)
TOP_DIE   := $(shell echo $(PORT_SIZE) $(SRAM_SIZE) | awk '{ \
  ports = $$1 + $(TOP_PORT_GAP); srams = 4 * $$3 + 2 * $(TOP_PIN_CHANNEL) + 2 * $(TOP_BACK_GAP); \
  pitch = ports > srams ? ports : srams; \
  w = 4 * pitch + 2 * ($(TOP_EDGE) + 0.36); \
  h = $(TOP_SOUTH) + $$2 + $(TOP_CHANNEL) + $$4 + $(TOP_NORTH) + $(TOP_EDGE); \
  w = int(w / 0.432 + 0.999) * 0.432; \
  h = h > w / $(TOP_ASPECT) ? h : w / $(TOP_ASPECT); h = int(h / 0.27 + 0.999) * 0.27; \
  printf "%.3f %.3f", w, h }')

export DIE_AREA  = 0 0 $(TOP_DIE)
export CORE_AREA = $(TOP_EDGE) $(TOP_EDGE) $(shell echo $(TOP_DIE) | awk '{ printf "%.3f %.3f", $$1 - $(TOP_EDGE), $$2 - $(TOP_EDGE) }')

export FOOTPRINT_TCL      = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export MACRO_ROWS_HALO_X  = 1.0
export MACRO_ROWS_HALO_Y  = 1.08
export PDN_TCL            = $(TOP_FLOW)/pdn.tcl
# Lengthens a grid strap that ends within a via's enclosure (the east
# channel strap's V5 cut, V5.M5.EN.1)
export POST_PDN_TCL       = $(TOP_FLOW)/pdn_enclosure.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.55
export TNS_END_PERCENT       = 100
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# LVT buffers take a third off the insertion delay of RVT ones at SS
export PRE_CTS_TCL  = $(TOP_FLOW)/cts_prepare.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Port budgets follow the built tree, so timing is repaired in the hook
# after the SDC is read again, then in sessions of their own for the fast
# corner alone and for shift timing (top.mk)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/cts.tcl
export TOP_FLOW_SDC           = $(SAROD_ROOT)/constraints/sarod_ckpt_flow.sdc
export TOP_SHIFT_SDC          = $(SAROD_ROOT)/constraints/sarod_ckpt_shift.sdc
# Covers the few ps by which sign-off, one corner at a time, reads hold
# differently from the flow's two corners in one session
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Signals stay within M7, and M8 and M9 carry the mesh
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_finish.tcl
# Detailed routing stops after 20 iterations, since violations that the router
# cannot clear would otherwise run it to 64, about 3.5 minutes each here
export DETAILED_ROUTE_END_ITERATION = 20

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl

# The partition's layout joins the GDS, and stays a missing file until the
# partition is routed. The fakeram LEF has no layout in the platform, which
# leaves those cells empty (the platform's GDS_ALLOW_EMPTY).
export ADDITIONAL_GDS = $(PORT_VIEWS)/6_final.gds

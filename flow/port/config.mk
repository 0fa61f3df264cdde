# ============================================================================
# config.mk : ORFS settings for the port partition sarod_port
# ============================================================================

export DESIGN_NAME     = sarod_port
export DESIGN_NICKNAME = sarod_port
export PLATFORM        = asap7

PORT_DIR = flow/port

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

PORT_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/port/*.sv))

export VERILOG_FILES      = $(PORT_RTL)
export SYNTH_HDL_FRONTEND = slang

# Scan controls are free in this SDC, and the sign-off modes have their own
# files. SDC_FILE is gone after synthesis, so the hooks take the path from here.
export SDC_FILE      = constraints/sarod_port_flow.sdc
export PORT_FLOW_SDC = constraints/sarod_port_flow.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# Synthesis maps at the slow corner, not the platform's fast default
export CORNER = WC

# RVT gives the flops and the clock tree, and LVT is there for vt_swap on
# critical paths. No SLVT, so the specification's 25% SLVT limit holds.
export ASAP7_USE_VT = RVT LVT

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The platform assigns DONT_USE_CELLS after this file is read, so the list is
# forced here. DFFHQx4 is barred because it has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The SDC sets its period through a variable, which the stock parser misses
export ABC_CLOCK_PERIOD_IN_PS = 888

# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

# The kit's technology LEF with the design rule manual's gaps at short edges
# on M2 and M3 (flow/common/tech_lef.py), written outside the repository
# whenever a flow stage reads this file, and only on a change of content
PORT_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
SAROD_TECH_LEF := $(PORT_ROOT)/build/tech/asap7_tech_short_edges.lef
ifneq ($(shell python3 $(PORT_ROOT)/flow/common/tech_lef.py $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(SAROD_TECH_LEF) && echo ok),ok)
$(error flow/common/tech_lef.py could not write $(SAROD_TECH_LEF))
endif
override export TECH_LEF = $(SAROD_TECH_LEF)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline for 58% at the routed stage. The first pass (outline from the
# synthesized area at 50.4%) placed at 59% and reached 66.95% after the tree
# and hold repair, since its 480 clock buffers took 195 um2 and hold buffers
# 80 um2. The second (43.5%) reached 58.15% after the tree, 2,357 um2, before
# the shift-mode hold repair of the 130 crossing-buffer read paths (about
# 65 um2) and the repair after global routing (about 13 um2). For 2,435 um2
# at 58%, the core was to be 4,198 um2: 43.5 x 4,053 / 4,198 = 42.0. The
# signed-off partition came to 2,462 um2 after its two ECO rounds (run
# port-eco-4), 59.09% of the 4,167 um2 core that 42.0 gave. For 2,462 um2
# at 58% the core is 4,246 um2: 42.0 x 4,167 / 4,246 = 41.2.
export CORE_UTILIZATION  = 41.2
# The core keeps its 78 um width under the port's SRAM column (4 x 16.72 um,
# two 6 um pin channels and two 2 um gaps, 82.9 um, less a 3 um gap between
# partitions), so the added area goes into its height: the aspect ratio
# grows with the area, 0.691 x 4,246 / 4,167 = 0.704
export CORE_ASPECT_RATIO = 0.704
export CORE_MARGIN       = 1.0

export POST_FLOORPLAN_TCL = $(PORT_DIR)/floorplan.tcl
export PDN_TCL            = $(PORT_DIR)/pdn.tcl

# M7 belongs to the top, which routes over the partitions
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Chains are stitched once the first placement gives the flops a location
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PORT_DIR)/stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(PORT_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL         = $(PORT_DIR)/check_place.tcl
export POST_RESIZE_TCL               = $(PORT_DIR)/repair_place.tcl
export POST_DETAIL_PLACE_TCL         = $(PORT_DIR)/check_legal.tcl

# Slightly above the core utilization, so the placer keeps logic compact
export PLACE_DENSITY = 0.62

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Port budgets follow the built tree, so the SDC is read again after CTS and
# timing is repaired in the hook instead of the stock step
export PRE_CTS_TCL            = $(PORT_DIR)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PORT_DIR)/cts.tcl
# Flat timing reads hold inside a block 4 to 6 ps worse than the block alone.
# A 10 ps margin quadrupled the repaired scan paths (1,875 against 390 SI
# endpoints below it), so the margin covers only that difference.
export HOLD_SLACK_MARGIN      = 5

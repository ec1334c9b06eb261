# =============================================================================
# config.mk : flow settings of keygen_top, by stage
# =============================================================================

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(TOP_FLOW_DIR)/../..)

include $(PROJECT_DIR)/flow/common/rows.mk

# Views of the tile's final routed database
TOP_TILE_VIEWS ?= $(PROJECT_DIR)/build/top/views

# =============================================================================
# Design
# =============================================================================
export DESIGN_NAME     = keygen_top
export DESIGN_NICKNAME = keygen_top
export PLATFORM        = asap7
export SDC_FILE        = $(PROJECT_DIR)/constraints/top/flow.sdc

# =============================================================================
# Libraries and corners
# =============================================================================
# Setup is repaired at the slow corner and hold at both. The macros' views
# are read at each corner; the SRAM has a typical view only.
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
SRAM_LIB  = $(ASAP7_DIR)/lib/NLDM/fakeram7_64x256.lib

export ASAP7_USE_VT   = LVT SLVT RVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_TILE_VIEWS)/keygen_tile_slow.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_TILE_VIEWS)/keygen_tile_fast.lib $(SRAM_LIB)

export ADDITIONAL_LEFS = $(TOP_TILE_VIEWS)/keygen_tile.lef $(ASAP7_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(TOP_TILE_VIEWS)/keygen_tile_slow.lib $(SRAM_LIB)

# The platform sets its own list after this file is read, so override it.
# Flops without a scan twin, latches, scan flops and clock gates are placed
# only by the RTL and the scan steps, and RVT only where the RTL names it.
override export DONT_USE_CELLS = DFFHQx4_* DFFL* DFFASRHQNx1_* DHL* DLL* SDF* ICG* \
                                 *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R

# Estimates before routing take the top's long nets on M4 to M7
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/wire_rc.tcl

# =============================================================================
# Routing layers
# =============================================================================
# Signals stop at M7; M8 and M9 carry the bump mesh only.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Track reserves by layer for global routing, and no hold repair on the
# global route (pre_global_route.tcl)
export FASTROUTE_TCL        = $(TOP_FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl

# =============================================================================
# Floorplan
# =============================================================================
# Die of 2W + 125.3 by 4H + 54.2 um for a tile of W by H, on the site and
# row grid. The core keeps 10 sites and 2 rows off the die edge. The
# SRAM-to-tile channels are 11.9 um, the row channels 10.9 um, the south
# margin 11 um, the north margin 10.5 um and the middle gap 11 um, which the
# tile grid widens by up to 0.7 um. The row
# channels and the north margin stay a micron narrower because the SRAM is a
# micron lower than the tile, which widens the space between SRAMs, and the
# grids round up. Every space stays within 12 um.
TILE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(TOP_TILE_VIEWS)/keygen_tile.lef 2>/dev/null)
DIE_SIZE  := $(shell echo $(TILE_SIZE) | awk '{ \
  w = 2 * $$1 + 125.3; h = 4 * $$2 + 54.2; \
  w = int(w / 0.054 + 0.999) * 0.054; h = int(h / 0.27 + 0.999) * 0.27; \
  printf "%.3f %.3f", w, h }')

export DIE_AREA  = 0 0 $(DIE_SIZE)
export CORE_AREA = $(shell echo $(DIE_SIZE) | awk '{ printf "0.540 0.540 %.3f %.3f", $$1 - 0.54, $$2 - 0.54 }')

# Macros, keep-outs, channels and pins, then the register zones once the
# scan swap has replaced the flops, and a trunk driver for each east field
# bit (field_trunk.tcl)
export FOOTPRINT_TCL        = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/post_macro_place.tcl
export TOP_ZONES            = $(TOP_FLOW_DIR)/zones.tcl
export TOP_FIELD_TRUNK      = $(TOP_FLOW_DIR)/field_trunk.tcl
export PDN_TCL              = $(TOP_FLOW_DIR)/pdn.tcl

# Rows stop 2 um short of every macro, which is the keep-out
export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl

# The synchronizers and the zone copies of the core reset stay plain flops,
# so that in test mode the copies pass the tester's reset on. They run on the
# shift clocks, which test_rst_n stops, so they hold every zone in reset
# through a mode change only when rst_n falls at least four test_clk cycles
# before test_rst_n.
export SCAN_EXCLUDE = *sync* *rst_n?_DFF_P_

# =============================================================================
# Placement
# =============================================================================
# The top is mostly empty rows around the macros; its registers gather in
# the zones at this local density. Below 0.55 the repair buffers of the long
# buses spread further along the margins and channels, which the router needs.
export PLACE_DENSITY          = 0.40
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Setup is repaired once the cells are legal
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl

# Chains are stitched after global placement, each top segment sized by the
# tile chain lengths in the placed tile's scan description. Then each R2
# bit gets a driver for each of its two tiles (field_split.tcl).
export SCAN_TILE_REPORT      = $(PROJECT_DIR)/build/tile/reports/scan_keygen_tile.csv
export TOP_SCAN_STITCH       = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export TOP_FIELD_SPLIT       = $(TOP_FLOW_DIR)/field_split.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl

# =============================================================================
# Clock tree
# =============================================================================
# One tree behind each clock mux (group A, group B, AXI), with the tiles'
# clock pins as sinks that carry the insertion delay of their timing views,
# so that each tile pin leads the registers by the tile's own latency. The
# SRAMs are taken off before the tree and tapped from it after
# (pre_cts.tcl, post_cts.tcl). A skew limit of 30 ps keeps the registers on
# port paths within the spread that the port budgets allow about the mean,
# and keeps the builder from spending skew on data paths.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export CTS_ARGS    = -tree_buf BUFx12f_ASAP7_75t_L -max_skew 30

# Port budgets follow the tree, so the constraints are read again once it is
# built, and timing is repaired there. Hold is repaired at both corners with
# 8 ps in hand.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl
export TOP_SDC_FILE           = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 8

# Setup is repaired after the tree and on the global route with 75 ps in
# hand. The closed R10 route was up to 124 ps late, on paths that met with
# nothing to spare on the tree stage's estimates (the trunk to bank 3, the
# word registers' readout mux), because routed wires detour round the tiles.
export SETUP_SLACK_MARGIN     = 75

# =============================================================================
# Routing
# =============================================================================
# Setup and hold are repaired again on extracted wires after detailed
# routing, ahead of the filler cells, by a hook in the tools folder, since
# it uses a repair command of the router's own.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/hooks/top_post_route.tcl

# The global route still overflows, so it is let through to detailed routing
# to give a routed database and GDS to sign off, with the detailed router
# held to 10 passes. Overflow and router violations are listed as misses.
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 30 -congestion_report_iter_step 5 \
                                      -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 10

# =============================================================================
# Final stage
# =============================================================================
# The tile is merged from its own final GDS. The kit's fakeram7_64x256 has a
# LEF and no GDS, so the merge leaves it an empty cell, and sign-off treats
# it as a black box (the platform's GDS_ALLOW_EMPTY names it).
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/tile/keygen_tile.gds

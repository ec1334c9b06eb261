# =============================================================================
# config.mk : flow settings of keygen_tile, by stage
# =============================================================================

TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR   := $(abspath $(TILE_FLOW_DIR)/../..)

include $(TILE_FLOW_DIR)/cells.mk
include $(PROJECT_DIR)/flow/common/rows.mk

# =============================================================================
# Design
# =============================================================================
export DESIGN_NAME     = keygen_tile
export DESIGN_NICKNAME = keygen_tile
export PLATFORM        = asap7

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
                         keygen_tile.sv byte_crossbar.sv range_encoder.sv prefix_mask.sv \
                         key_splitter.sv tile_config.sv clock_gate.sv)
export SDC_FILE      = $(PROJECT_DIR)/constraints/tile/flow.sdc

# =============================================================================
# Libraries and corners
# =============================================================================
# Synthesis reads the slow corner. Layout repairs setup at the slow corner
# and hold at both.
export ASAP7_USE_VT   = $(TILE_VT) $(TILE_NAMED_VT)
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The platform sets its own list after this file is read, so override it.
override export DONT_USE_CELLS = $(TILE_DONT_USE)

# =============================================================================
# Routing layers
# =============================================================================
# Signals of the tile stay on M1 to M6, so that the top can cross it on M7.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# =============================================================================
# Floorplan
# =============================================================================
# Outline from the synthesized area, pins on the west and east edges, then
# taps and the power grid.
export TILE_UTILIZATION   = 0.62
export PRE_FLOORPLAN_TCL  = $(TILE_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL      = $(TILE_FLOW_DIR)/pins.tcl
export PDN_TCL            = $(TILE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL       = $(TILE_FLOW_DIR)/pdn_post.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl

# Strap rows and pin columns, which pdn.tcl and pins.tcl share (um)
export TILE_STRAP_PITCH      = 5.4
export TILE_M6_STRAP_OFFSET  = 0.513
export TILE_M6_STRAP_WIDTH   = 0.288
export TILE_M6_STRAP_SPACING = 0.096
export TILE_WEST_KEEPOUT     = 5.0
export TILE_EAST_KEEPOUT     = 1.0

# =============================================================================
# Placement
# =============================================================================
# Density 20% of the way from the lower bound to full, so that the crossbar's
# cells are not packed tighter than the core needs.
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(TILE_FLOW_DIR)/post_global_place.tcl
export TILE_SCAN_STITCH       = $(PROJECT_DIR)/flow/common/scan_stitch.tcl

# =============================================================================
# Clock tree
# =============================================================================
# One balanced tree from the west clock pin, with a tree of its own below
# each of the 73 clock gates. Each of these trees starts at a BUFx12f, and
# the builder sizes the levels below to their loads, which gives six levels
# throughout. A BUFx12f at every level took a seventh level (11 ps more).
# The skew limit of 30 ps keeps the port registers within 5% of the period
# (36 ps) of the mean arrival, and it keeps the builder from spending skew
# on data paths, since the top balances its own tree to the tile's mean
# latency.
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/pre_cts.tcl
export CTS_ARGS    = -root_buf BUFx12f_ASAP7_75t_L -max_skew 30

# Port budgets follow the tree, so the constraints are read again once it is
# built, and timing is repaired there (post_cts.tcl). Hold is repaired at
# both corners with 10 ps in hand.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_FLOW_DIR)/post_cts.tcl
export TILE_SDC_FILE          = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 10

# =============================================================================
# Routing
# =============================================================================
# Routing reserve by layer (pre_global_route.tcl), and the repaired netlist
# routed again as a whole (post_global_route.tcl). Setup and hold are
# repaired again on extracted wires after detailed routing, ahead of fill
# (a hook in the tools folder, since it uses a repair command of the
# router's own).
export PRE_GLOBAL_ROUTE_TCL  = $(TILE_FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/hooks/tile_post_route.tcl

# =============================================================================
# top.mk : build targets of keygen_top
# =============================================================================
# Included by the Makefile. Each stage saves its database under build/top/
# and the next stage starts from it. The commands are in tools/top.mk.

.PHONY: help-top
help-top:
	@echo "make tile-views-top synth-top floorplan-top bumps-top grid-ir-top grid-ir-shift-top place-top cts-top route-top eco-top final-top"
	@echo "make check-floorplan-top check-chains-top figures-top early-top clean-top"

TOP_TOP   := keygen_top
TOP_BUILD := build/top

TOP_RTL := rtl/keygen_top.sv       \
           rtl/field_ingress.sv    \
           rtl/profile_memory.sv   \
           rtl/word_register.sv  \
           rtl/sram_64x256.sv      \
           rtl/config_access.sv    \
           rtl/axi_slave.sv        \
           rtl/mbist_controller.sv \
           rtl/key_egress.sv       \
           rtl/test_controller.sv  \
           rtl/clock_gate.sv       \
           rtl/clock_mux.sv        \
           rtl/clock_buf.sv        \
           rtl/clock_inv.sv        \
           rtl/sync_cell.sv        \
           rtl/reset_sync.sv

TOP_SDC      := constraints/top/func.sdc
TOP_FLOW_SDC := constraints/top/flow.sdc
TOP_SDCS     := constraints/top/func.sdc constraints/top/shift.sdc \
                constraints/top/mbist.sdc constraints/top/flow.sdc
TOP_CONFIG   := flow/top/config.mk flow/common/rows.mk

# LVT gives the flops and clock buffers, SLVT the late paths. The RVT clock
# gate and port driver are named by the RTL and the constraints only.
TOP_VT       := LVT SLVT
TOP_NAMED_VT := RVT
TOP_DONT_USE := DFFHQx4_* DFFL* DFFASRHQNx1_* DHL* DLL* SDF* ICG* \
                *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R

$(eval $(call hash_rule,top))

# =============================================================================
# Tile views
# =============================================================================
# Abstract and timing views of the tile's final routed database. They are
# written again whenever that database or the script that writes them
# changes in content, and every stage of the top follows them.
TOP_TILE_DB    := $(TILE_BUILD)/flow/results/asap7/keygen_tile/base/6_final.odb
TOP_TILE_VIEWS := $(TOP_BUILD)/views
TOP_TILE_LEF   := $(TOP_TILE_VIEWS)/keygen_tile.lef
TOP_TILE_LIB    = $(TOP_TILE_VIEWS)/keygen_tile_$(1).lib
TOP_TILE_FILES := $(TOP_TILE_LEF) $(foreach corner,slow typical fast,$(call TOP_TILE_LIB,$(corner))) \
                  $(TOP_TILE_VIEWS)/keygen_tile_latency.tcl

.PHONY: tile-views-top
tile-views-top: $(TOP_TILE_FILES)

$(TOP_TILE_DB): $(TILE_BUILD)/stamps/final

$(TOP_TILE_FILES): $(call hashed,top,$(TOP_TILE_DB) flow/top/tile_views.tcl constraints/tile/func.sdc)

# =============================================================================
# Synthesis
# =============================================================================
# The tile and the SRAM are black boxes, taken from their Liberty views.
TOP_NETLIST := $(TOP_BUILD)/synth/$(TOP_TOP).v

.PHONY: synth-top
synth-top: $(TOP_NETLIST)

$(TOP_NETLIST): $(call hashed,top,$(TOP_RTL) $(TOP_SDC) $(TOP_TILE_FILES) flow/top/top.mk tools/synth.tcl)

# =============================================================================
# Floorplan
# =============================================================================
# Outline from the tile size, macros, keep-outs, channels, pins, zones, taps
# and the power grid, then the scan swap.
TOP_SCAN_SWAP := flow/common/scan_swap.tcl

TOP_FLOORPLAN_INPUTS := $(TOP_NETLIST) $(TOP_SDCS) $(TOP_CONFIG) flow/top/wire_rc.tcl \
                        flow/top/floorplan.tcl flow/top/pins.tcl flow/top/zones.tcl \
                        flow/top/post_macro_place.tcl flow/top/field_trunk.tcl \
                        flow/top/pdn.tcl flow/top/fastroute.tcl $(TOP_SCAN_SWAP)

.PHONY: floorplan-top
floorplan-top: $(TOP_BUILD)/stamps/floorplan

$(TOP_BUILD)/stamps/floorplan: $(call hashed,top,$(TOP_FLOORPLAN_INPUTS) $(TOP_TILE_FILES))

# Bump feed points for the sign-off drop check, regenerated from the die
.PHONY: bumps-top
bumps-top: flow/top/bumps.toml

flow/top/bumps.toml: $(TOP_BUILD)/stamps/floorplan flow/top/bumps.tcl

# Drop of the grid alone at 1.25 times the estimated power of each workload
.PHONY: grid-ir-top grid-ir-shift-top
grid-ir-top: $(TOP_BUILD)/ir/grid_ir.func.log
grid-ir-shift-top: $(TOP_BUILD)/ir/grid_ir.shift.log

$(TOP_BUILD)/ir/grid_ir.func.log $(TOP_BUILD)/ir/grid_ir.shift.log: \
  $(TOP_BUILD)/stamps/floorplan flow/top/bumps.toml flow/top/grid_ir.tcl flow/top/wire_rc.tcl

# Drop of the final layout at 1.25 times the power that the sign-off's power
# check finds for each instance of the workload. The functional table comes
# from the top's whole sign-off run, the shift table from a power run of its
# own in the shift workload (flow/common/signoff.mk). The targets are always
# run again, since the tables lie outside the build's stamps.
TOP_IR_POWER_func  := build/signoff/$(TOP_TOP)/power/instances.tsv
TOP_IR_POWER_shift := build/signoff/$(TOP_TOP).power_shift/power/instances.tsv

# The sign-off's table gives each tile no power and each SRAM its Liberty
# power alone. Its total adds the tile's own run and the specification's
# 5 mW an SRAM, and so does the check.
TOP_IR_TILE_POWER := build/signoff/$(TILE_TOP)/power/instances.tsv
TOP_IR_MACRO_MW   := fakeram7_64x256=5.0

.PHONY: final-ir-top final-ir-shift-top
final-ir-top:
	rm -f $(TOP_BUILD)/ir/final_ir.func.log
	$(MAKE) --no-print-directory $(TOP_BUILD)/ir/final_ir.func.log
final-ir-shift-top: top-power-shift
	rm -f $(TOP_BUILD)/ir/final_ir.shift.log
	$(MAKE) --no-print-directory $(TOP_BUILD)/ir/final_ir.shift.log

$(TOP_BUILD)/ir/final_ir.func.log $(TOP_BUILD)/ir/final_ir.shift.log: flow/top/bumps.toml flow/top/final_ir.tcl

# =============================================================================
# Placement
# =============================================================================
# The chains are stitched after global placement, with the tile chains taken
# from the tile's scan description.
TOP_PLACE_INPUTS := $(TOP_CONFIG) flow/top/wire_rc.tcl flow/top/place_repair.tcl flow/top/report_timing.tcl \
                    flow/common/scan_stitch.tcl flow/top/post_global_place.tcl flow/top/field_split.tcl
TOP_SCAN_REPORT  := $(TOP_BUILD)/reports/scan_$(TOP_TOP).csv

.PHONY: place-top
place-top: $(TOP_BUILD)/stamps/place $(TOP_SCAN_REPORT) $(TOP_BUILD)/$(TOP_TOP).place.def $(TOP_BUILD)/place.png

$(TOP_BUILD)/stamps/place: $(call hashed,top,$(TILE_SCAN_REPORT)) $(TOP_BUILD)/stamps/floorplan \
                           $(call hashed,top,$(TOP_PLACE_INPUTS))
$(TOP_BUILD)/$(TOP_TOP).place.def: $(TOP_BUILD)/stamps/place
$(TOP_BUILD)/place.png: $(TOP_BUILD)/$(TOP_TOP).place.def flow/top/image.tcl

# Scan description of the placed top
.PHONY: scan-top
scan-top: $(TOP_SCAN_REPORT)

$(TOP_SCAN_REPORT): $(TOP_BUILD)/stamps/place $(TILE_SCAN_REPORT) $(call hashed,top,flow/common/scan_report.tcl)

# =============================================================================
# Clock tree
# =============================================================================
# SRAM taps and the functional repair run in the flow's step, then the shift
# mode's hold in a session of its own.
TOP_CTS_INPUTS := $(TOP_CONFIG) $(TOP_SDCS) flow/top/wire_rc.tcl flow/top/pre_cts.tcl \
                  flow/top/post_cts.tcl flow/top/shift_hold.tcl flow/top/report_timing.tcl

.PHONY: cts-top
cts-top: $(TOP_BUILD)/stamps/cts

$(TOP_BUILD)/stamps/cts: $(TOP_BUILD)/stamps/place $(call hashed,top,$(TOP_CTS_INPUTS))

# DEF of the tree stage, for early sign-off of the constraints
$(TOP_BUILD)/$(TOP_TOP).cts.def: $(TOP_BUILD)/stamps/cts

# =============================================================================
# Routing
# =============================================================================
.PHONY: route-top
route-top: $(TOP_BUILD)/stamps/route

$(TOP_BUILD)/stamps/route: $(TOP_BUILD)/stamps/cts $(call hashed,top,$(TOP_CONFIG) flow/top/fastroute.tcl flow/top/pre_global_route.tcl tools/hooks/top_post_route.tcl)

# =============================================================================
# ECO on the routed top
# =============================================================================
# The route stage's 5_route.odb is saved once as it stands; the ECO reads
# that copy and writes the 5_route.odb that the final stage reads, so that
# a rerun starts from the same input. First the hold slack of each hold cell
# in each mode at each corner, one corner a session, then the cells that the
# routed layout does not need go, the remaining misses are mended, the
# scan_out ports get their buffers and the touched nets are routed again.
#
# TOP_ECO_KEEP is the hold slack, in ps, that a removal must leave at every
# path through the cells it takes out, in every mode and corner: above the
# hold repair's margin, with some 10 ps for the wires of the joined nets,
# which the router draws anew, and for sign-off, which read hold up to
# 6 ps below the layout timing on R09. TOP_ECO_HOLD_MARGIN is the hold repair's margin,
# in ps. A margin of 8 ps was tried on R09: it added 25 hold cells more, and
# the second detailed route then left 16 opens and 11,600 violations, where
# 5 ps left every net routed. Nets over a slew or load limit whose paths
# have less setup slack than TOP_ECO_SLEW_GUARD, in ps, are not repaired
# (eco.tcl). This file is an input of the stage, so that a change of these
# settings runs it again.
TOP_ECO             := $(TOP_BUILD)/eco
TOP_ECO_INPUT       := $(TOP_ECO)/5_route.routed.odb
TOP_ECO_MODES       := func shift mbist
TOP_ECO_KEEP        := 15
TOP_ECO_HOLD_MARGIN := 5
TOP_ECO_SLEW_GUARD  := 150

# Hold is repaired, and setup ends that still miss are sized with
# TOP_ECO_SETUP_MARGIN ps in hand, because the R23 route stage left a field
# port's clock gate 4.2 ps short of setup and key outputs 5.5 ps short of
# hold at FF. The slew and load part is left out: on R11 the route stage
# ended with no router violation, and the repair of 39 nets over a slew
# limit left 42, which three rounds of re-routing their nets brought only to
# 30. The removal of hold cells and the scan_out port buffers routed clean.
TOP_ECO_REPAIR       := 1
TOP_ECO_LIMIT_REPAIR := 0
TOP_ECO_SETUP_MARGIN := 5

# Loads over the slew limit can get a repeater halfway from their driver
# where their paths have TOP_ECO_SLEW_REPEATER_GUARD ps of setup slack. The
# step is left out: on R20 its 34 repeaters routed with 36 router
# violations, and the next round, which took the wires of their neighbours
# off as well, left 28 and cost 163 ps of setup.
TOP_ECO_SLEW_REPEATERS      := 0
TOP_ECO_SLEW_REPEATER       := BUFx6f_ASAP7_75t_L
TOP_ECO_SLEW_REPEATER_GUARD := 60

# Threshold-voltage swaps aim at these slacks, in ps: 15 ps above zero,
# since sign-off read the R11 top up to 9 ps below the ECO's own timing.
# A swap to SLVT must leave 20 ps of hold, one to RVT 60 ps of setup.
TOP_ECO_SWAP_SETUP       := 15
TOP_ECO_SWAP_HOLD        := 15
TOP_ECO_SWAP_SETUP_GUARD := 20
TOP_ECO_SWAP_HOLD_GUARD  := 60
TOP_ECO_INPUTS := flow/top/top.mk $(TOP_CONFIG) $(TOP_SDCS) flow/top/wire_rc.tcl flow/top/report_timing.tcl \
                  flow/top/eco_tables.tcl flow/top/eco_select.py flow/top/eco.tcl \
                  tools/hooks/top_eco_hold.tcl tools/hooks/top_eco_length.tcl

.PHONY: eco-top
eco-top: $(TOP_BUILD)/stamps/eco

$(TOP_ECO_INPUT): $(TOP_BUILD)/stamps/route
$(TOP_BUILD)/stamps/eco: $(TOP_ECO_INPUT) $(call hashed,top,$(TOP_ECO_INPUTS))

# =============================================================================
# Final stage
# =============================================================================
# Filler cells, the final database, DEF and netlist, and the GDS with the
# tile's own GDS merged in, from the ECO's database. Then the pictures of
# the routed top.
TOP_FINAL_FILES := $(addprefix $(TOP_BUILD)/$(TOP_TOP),.def .v .gds)
TOP_TILE_GDS    := $(TILE_BUILD)/keygen_tile.gds

.PHONY: final-top
final-top: $(TOP_FINAL_FILES) $(TOP_BUILD)/route.png $(TOP_BUILD)/route_small.png

$(TOP_TILE_GDS): $(TILE_BUILD)/stamps/final
$(TOP_BUILD)/stamps/final: $(TOP_BUILD)/stamps/eco $(call hashed,top,$(TOP_TILE_GDS))
$(TOP_FINAL_FILES): $(TOP_BUILD)/stamps/final
$(TOP_BUILD)/route.png $(TOP_BUILD)/route_small.png: $(TOP_BUILD)/$(TOP_TOP).def flow/top/image.tcl

# =============================================================================
# Checks
# =============================================================================
# Floorplan targets of both levels, on the placed DEFs and the flow settings
.PHONY: check-floorplan-top
check-floorplan-top: $(TOP_BUILD)/$(TOP_TOP).place.def build/tile/keygen_tile.place.def
	python3 scripts/check_floorplan.py \
	  --top-def $(TOP_BUILD)/$(TOP_TOP).place.def --top-config flow/top/config.mk \
	  --tile-def build/tile/keygen_tile.place.def --tile-config flow/tile/config.mk \
	  --lef $(TOP_TILE_LEF)

# Chains of both placed levels against the scan rules and the top's
# description. The zone copies of the core reset stay plain by name, as in
# the scan swap (SCAN_EXCLUDE in flow/top/config.mk).
.PHONY: check-chains-top
check-chains-top: $(TOP_BUILD)/$(TOP_TOP).place.def $(TOP_SCAN_REPORT) build/tile/keygen_tile.place.def
	python3 scripts/check_chains.py $< --tile-def build/tile/keygen_tile.place.def \
	  --tile-lef $(TOP_TILE_LEF) --description $(TOP_SCAN_REPORT) --plain-name '*rst_n?_DFF_P_'

# Cell figures of the routed top, against the tile's limits. The tiles and
# SRAMs are macros and stay out of every figure, so utilization is that of
# the top's own cells in its rows, which are mostly empty: 26% at placement
# and 30% after the tree. It is held between 25%, below which cells were
# lost, and the placement density of 40%, which leaves the router its room.
# Hold buffers are the repair's and the shift mode's pads.
.PHONY: figures-top
figures-top: $(TOP_BUILD)/$(TOP_TOP).def
	python3 scripts/cell_figures.py $< \
	  $(addprefix --lef ,$(ASAP7_TECH_LEF) $(call asap7_lefs,$(TOP_VT) $(TOP_NAMED_VT)) \
	    $(ASAP7_LEF)/fakeram7_64x256.lef $(TOP_TILE_LEF)) \
	  --hold-prefix hold --hold-prefix shift_pad \
	  --max-slvt-pct 28 --max-hold-pct 7 --utilization-pct 25 40

# Constraints and taps of the placed top
.PHONY: early-top
early-top: $(TOP_BUILD)/$(TOP_TOP).place.def
	signoff run signoff/$(TOP_TOP).toml --early $< --out build/signoff/$(TOP_TOP).early

.PHONY: clean-top
clean-top:
	rm -rf $(TOP_BUILD)

# =============================================================================
# Makefile : build targets of the tile and the top
# =============================================================================
# Each stage saves its database under build/LEVEL/ and the next stage starts
# from it. A stage is redone when the content of one of its inputs changes,
# since its stamp depends on content hashes rather than file dates. The
# commands of each step are in tools/tools.mk.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

# Layout runs repeat exactly only at a fixed thread count, and the recorded
# runs used 8.
THREADS ?= 8

.PHONY: help
help:
	@echo "make synth-tile floorplan-tile place-tile cts-tile route-tile final-tile"
	@echo "make figures-tile eq-tile check-views-tile   cell figures, equivalence and views of the tile"
	@echo "make early-tile   constraints and taps of the placed tile"
	@echo "make check-chains-tile check-chains-top   scan chains of the placed layouts"
	@echo "make figures-top   cell figures of the routed top"
	@echo "make checks-bad   each check on a damaged copy of a layout, which must fail"
	@echo "make signoff   every stage of both levels, the sign-off of each and the own checks"
	@echo "make signoff-summary-bad   the sign-off summary on made-up failing inputs, which must fail"
	@echo "make clean-tile"
	@echo "make synth-top floorplan-top place-top cts-top route-top eco-top final-top early-top"
	@echo "make drop-maps drop-map-bad   maps of the sign-off's drop runs in runs/images, and the map on a damaged file"
	@echo "make views check-views-package views-bad   hand-off views of both levels in build/views, their check, and the check on a damaged copy"

# =============================================================================
# Content stamps
# =============================================================================
# $(call hashed,LEVEL,FILES) names a stamp for each file. The stamp is
# rewritten only when the file's content differs from the recorded hash.
hashed = $(patsubst %,build/$(1)/hash/%.sha256,$(2))

define hash_rule
build/$(1)/hash/%.sha256: % FORCE
	@mkdir -p $$(@D)
	@sha256sum $$< > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# =============================================================================
# Tile
# =============================================================================
include flow/tile/cells.mk

TILE_TOP   := keygen_tile
TILE_BUILD := build/tile

TILE_RTL := rtl/keygen_tile.sv   \
            rtl/byte_crossbar.sv \
            rtl/range_encoder.sv \
            rtl/prefix_mask.sv   \
            rtl/key_splitter.sv  \
            rtl/tile_config.sv   \
            rtl/clock_gate.sv

TILE_SDC      := constraints/tile/func.sdc
TILE_FLOW_SDC := constraints/tile/flow.sdc
TILE_SDCS     := constraints/tile/func.sdc constraints/tile/shift.sdc constraints/tile/flow.sdc
TILE_CONFIG   := flow/tile/config.mk flow/tile/cells.mk flow/common/rows.mk

TILE_SCAN_SWAP   := flow/common/scan_swap.tcl
TILE_SCAN_STITCH := flow/common/scan_stitch.tcl
TILE_SCAN_REPORT := $(TILE_BUILD)/reports/scan_$(TILE_TOP).csv

$(eval $(call hash_rule,tile))

# Synthesis
TILE_NETLIST := $(TILE_BUILD)/synth/$(TILE_TOP).v

.PHONY: synth-tile
synth-tile: $(TILE_NETLIST)

$(TILE_NETLIST): $(call hashed,tile,$(TILE_RTL) $(TILE_SDC) flow/tile/cells.mk tools/synth.tcl)

# Floorplan: outline, pins, taps, power grid and scan swap
TILE_FLOORPLAN_INPUTS := $(TILE_NETLIST) $(TILE_SDCS) $(TILE_CONFIG) \
                         flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/pdn.tcl flow/tile/pdn_post.tcl \
                         $(TILE_SCAN_SWAP)

.PHONY: floorplan-tile
floorplan-tile: $(TILE_BUILD)/stamps/floorplan

$(TILE_BUILD)/stamps/floorplan: $(call hashed,tile,$(TILE_FLOORPLAN_INPUTS))

# Placement, with the scan stitch after global placement
TILE_PLACE_INPUTS := $(TILE_CONFIG) $(TILE_SCAN_STITCH) flow/tile/post_global_place.tcl flow/tile/report_timing.tcl

.PHONY: place-tile
place-tile: $(TILE_BUILD)/stamps/place $(TILE_SCAN_REPORT) $(TILE_BUILD)/$(TILE_TOP).place.def $(TILE_BUILD)/place.png

$(TILE_BUILD)/stamps/place: $(TILE_BUILD)/stamps/floorplan $(call hashed,tile,$(TILE_PLACE_INPUTS))
$(TILE_BUILD)/$(TILE_TOP).place.def: $(TILE_BUILD)/stamps/place flow/tile/write_def.tcl
$(TILE_BUILD)/place.png: $(TILE_BUILD)/$(TILE_TOP).place.def flow/tile/image.tcl

# Scan description of the placed tile, which the top's stitch reads
.PHONY: scan-tile
scan-tile: $(TILE_SCAN_REPORT)

$(TILE_SCAN_REPORT): $(TILE_BUILD)/stamps/place $(call hashed,tile,flow/common/scan_report.tcl)

# Clock tree, then timing repair against the built tree
TILE_CTS_INPUTS := $(TILE_CONFIG) $(TILE_FLOW_SDC) flow/tile/pre_cts.tcl flow/tile/post_cts.tcl \
                   flow/tile/report_timing.tcl

.PHONY: cts-tile
cts-tile: $(TILE_BUILD)/stamps/cts

$(TILE_BUILD)/stamps/cts: $(TILE_BUILD)/stamps/place $(call hashed,tile,$(TILE_CTS_INPUTS))

# Routing
.PHONY: route-tile
route-tile: $(TILE_BUILD)/stamps/route

TILE_ROUTE_INPUTS := $(TILE_CONFIG) flow/tile/pre_global_route.tcl flow/tile/post_global_route.tcl \
                     tools/hooks/tile_post_route.tcl

$(TILE_BUILD)/stamps/route: $(TILE_BUILD)/stamps/cts $(call hashed,tile,$(TILE_ROUTE_INPUTS))

# Final stage: fill, final database, DEF, netlist and GDS, then the picture
TILE_FINAL_FILES := $(addprefix $(TILE_BUILD)/$(TILE_TOP),.def .v .gds)

.PHONY: final-tile
final-tile: $(TILE_FINAL_FILES) $(TILE_BUILD)/route.png

$(TILE_BUILD)/stamps/final: $(TILE_BUILD)/stamps/route
$(TILE_FINAL_FILES): $(TILE_BUILD)/stamps/final
$(TILE_BUILD)/route.png: $(TILE_BUILD)/$(TILE_TOP).def flow/tile/image.tcl

# Views that the top reads, against the RTL ports and by corner
TILE_VIEWS := build/top/views

.PHONY: check-views-tile
check-views-tile:
	python3 scripts/check_views.py --rtl rtl/$(TILE_TOP).sv --top $(TILE_TOP) \
	  --lef $(TILE_VIEWS)/$(TILE_TOP).lef \
	  --lib $(foreach corner,slow typical fast,$(TILE_VIEWS)/$(TILE_TOP)_$(corner).lib)

# Cell figures of the final layout: SLVT share of instances (the
# specification's 28% at most), hold-buffer share of cell area (under 7%),
# and utilization, which cannot fall below the starting 62% and is held
# under 80% to leave the router room.
.PHONY: figures-tile
figures-tile: $(TILE_BUILD)/$(TILE_TOP).def
	python3 scripts/cell_figures.py $< \
	  $(addprefix --lef ,$(ASAP7_TECH_LEF) $(call asap7_lefs,$(TILE_VT) $(TILE_NAMED_VT))) \
	  --max-slvt-pct 28 --max-hold-pct 7 --utilization-pct 62 80

# Early sign-off of constraints and taps on the placed tile
.PHONY: early-tile
early-tile: $(TILE_BUILD)/$(TILE_TOP).place.def
	signoff run signoff/$(TILE_TOP).toml --early $< --out build/signoff/$(TILE_TOP).early

# Chains of the placed tile against the scan rules and its description
.PHONY: check-chains-tile
check-chains-tile: $(TILE_BUILD)/$(TILE_TOP).place.def $(TILE_SCAN_REPORT)
	python3 scripts/check_chains.py $< --description $(TILE_SCAN_REPORT)

.PHONY: clean-tile
clean-tile:
	rm -rf $(TILE_BUILD)

# =============================================================================
# Top
# =============================================================================
# The top's sources, stages and the recipes of its targets come from top.mk.
.PHONY: synth-top floorplan-top place-top cts-top route-top eco-top final-top early-top

-include flow/top/top.mk

# =============================================================================
# Scan description
# =============================================================================
# doc/scan_chains.txt is written from the final netlists of both levels, as
# they stand: these targets never start the flow. scan-description writes a
# fresh copy into build/, and check-scan-description fails when the
# committed copy differs from it.
SCAN_DESCRIPTION       := doc/scan_chains.txt
SCAN_DESCRIPTION_BUILD := build/scan_description
SCAN_DESCRIPTION_TOP   := $(TOP_BUILD)/flow/results/asap7/$(TOP_TOP)/base/6_final.v
SCAN_DESCRIPTION_TILE  := $(TILE_BUILD)/flow/results/asap7/$(TILE_TOP)/base/6_final.v
SCAN_DESCRIPTION_LEFS   = $(call asap7_lefs,RVT LVT SLVT) $(ASAP7_LEF)/fakeram7_64x256.lef

# $(call scan_description,TOP_NETLIST,OUT), with the zone copies of the core
# reset plain by name as in check-chains-top
scan_description = python3 scripts/scan_description.py $(1) $(SCAN_DESCRIPTION_TILE) --out $(2) \
  $(addprefix --lef ,$(SCAN_DESCRIPTION_LEFS)) --plain-name '*rst_n?_DFF_P_'

.PHONY: scan-description check-scan-description scan-description-bad
scan-description:
	$(call scan_description,$(SCAN_DESCRIPTION_TOP),$(SCAN_DESCRIPTION_BUILD)/scan_chains.txt)

check-scan-description: scan-description
	@if cmp -s $(SCAN_DESCRIPTION) $(SCAN_DESCRIPTION_BUILD)/scan_chains.txt; then \
	  echo "check-scan-description: $(SCAN_DESCRIPTION) matches the final netlists"; \
	else \
	  diff $(SCAN_DESCRIPTION) $(SCAN_DESCRIPTION_BUILD)/scan_chains.txt | head -20; \
	  echo "check-scan-description: FAIL: $(SCAN_DESCRIPTION) differs from the final netlists"; exit 1; \
	fi

# The description must fail on a damaged top netlist: once with the
# connection of scan_in[7] cut, once with a pin connection it cannot parse,
# and once on the real netlists when 41 chains are expected.
SCAN_DESCRIPTION_BAD     := $(SCAN_DESCRIPTION_BUILD)/bad
SCAN_DESCRIPTION_CUT     := 0,/(scan_in\[7\])/s//(scan_in_7_cut)/
SCAN_DESCRIPTION_GARBLED := 0,/\.SI(/s//.SI((/

# $(call scan_description_bad,CASE,COPY,EDIT)
scan_description_bad = sed '$(3)' $(SCAN_DESCRIPTION_TOP) > $(SCAN_DESCRIPTION_BAD)/$(2); \
  if cmp -s $(SCAN_DESCRIPTION_TOP) $(SCAN_DESCRIPTION_BAD)/$(2); then \
    echo "scan-description-bad: $(1): the netlist was not damaged"; exit 1; fi

scan-description-bad:
	@rm -rf $(SCAN_DESCRIPTION_BAD) && mkdir -p $(SCAN_DESCRIPTION_BAD)
	@$(call checks_bad_inputs,scan-description,$(SCAN_DESCRIPTION_TOP) $(SCAN_DESCRIPTION_TILE))
	@$(call scan_description_bad,cut,cut.v,$(SCAN_DESCRIPTION_CUT))
	$(call scan_description,$(SCAN_DESCRIPTION_BAD)/cut.v,$(SCAN_DESCRIPTION_BAD)/cut.txt) \
	  > $(SCAN_DESCRIPTION_BAD)/cut.log 2>&1; \
	  $(call checks_bad_expect,scan-description cut,$(SCAN_DESCRIPTION_BAD)/cut.log,scan_in\[7\] feeds no chain)
	@$(call scan_description_bad,garbled,garbled.v,$(SCAN_DESCRIPTION_GARBLED))
	$(call scan_description,$(SCAN_DESCRIPTION_BAD)/garbled.v,$(SCAN_DESCRIPTION_BAD)/garbled.txt) \
	  > $(SCAN_DESCRIPTION_BAD)/garbled.log 2>&1; \
	  $(call checks_bad_expect,scan-description garbled,$(SCAN_DESCRIPTION_BAD)/garbled.log,garbled.v:[0-9]+: cannot parse)
	$(call scan_description,$(SCAN_DESCRIPTION_TOP),$(SCAN_DESCRIPTION_BAD)/count.txt) --chains 41 \
	  > $(SCAN_DESCRIPTION_BAD)/count.log 2>&1; \
	  $(call checks_bad_expect,scan-description count,$(SCAN_DESCRIPTION_BAD)/count.log,40 chains traced .* 41 expected)
	@for case in cut garbled count; do \
	  [ ! -e $(SCAN_DESCRIPTION_BAD)/$$case.txt ] || { echo "scan-description-bad: $$case wrote a description"; exit 1; }; \
	done
	@echo "scan-description-bad: the description failed on every damaged input"

# =============================================================================
# Drop maps
# =============================================================================
# Maps of the sign-off's static drop runs, drawn from its voltage files into
# runs/images. DROP_MAP_SIGNOFF names the folder that holds the runs.
DROP_MAP_SIGNOFF ?= build/signoff
DROP_MAP_IMAGES  := runs/images
DROP_MAP_LOGS    := build/drop_maps
DROP_MAP_NETS    ?= VDD VSS

# The sign-off's drop runs take the TT supply, so percentages are of 0.70 V.
DROP_MAP_SUPPLY := 0.70

TILE_DIE := 106.812 47.79
TOP_DIE  := 338.958 245.43

# $(call drop_map_rule,LEVEL,WORKLOAD,RUN,DIE,NET)
define drop_map_rule
$(DROP_MAP_IMAGES)/ir_$(1)_$(2)_$(5).png: $(DROP_MAP_SIGNOFF)/$(3)/ir/$(5).voltage.csv scripts/drop_map.py
	@mkdir -p $(DROP_MAP_LOGS)
	set -o pipefail; python3 scripts/drop_map.py $$< --out $$@ --net $(5) --supply $(DROP_MAP_SUPPLY) \
	  --die $(4) --title "keygen_$(1) $(2) $(5), run $(3)" | tee $(DROP_MAP_LOGS)/ir_$(1)_$(2)_$(5).txt
endef

drop_maps = $(foreach net,$(DROP_MAP_NETS),$(DROP_MAP_IMAGES)/ir_$(1)_$(2)_$(net).png)

$(foreach net,$(DROP_MAP_NETS), \
  $(eval $(call drop_map_rule,tile,func,tile.full,$(TILE_DIE),$(net))) \
  $(eval $(call drop_map_rule,tile,shift,tile.ir_shift,$(TILE_DIE),$(net))) \
  $(eval $(call drop_map_rule,top,func,top.full,$(TOP_DIE),$(net))) \
  $(eval $(call drop_map_rule,top,shift,top.ir_shift,$(TOP_DIE),$(net))))

.PHONY: drop-maps drop-maps-tile drop-maps-top drop-map-bad
drop-maps: drop-maps-tile drop-maps-top
drop-maps-tile: $(call drop_maps,tile,func) $(call drop_maps,tile,shift)
drop-maps-top: $(call drop_maps,top,func) $(call drop_maps,top,shift)

# The map must fail on a damaged copy of the tile's functional VDD file: a
# garbled voltage, a line cut short, an empty file and a missing one.
DROP_MAP_GOOD := $(DROP_MAP_SIGNOFF)/tile.full/ir/VDD.voltage.csv
DROP_MAP_BAD  := $(DROP_MAP_LOGS)/bad

# $(call drop_map_bad,CASE,PATTERN)
drop_map_bad = python3 scripts/drop_map.py $(DROP_MAP_BAD)/$(1).csv --out $(DROP_MAP_BAD)/$(1).png \
  --net VDD > $(DROP_MAP_BAD)/$(1).log 2>&1; \
  $(call checks_bad_expect,drop-map $(1),$(DROP_MAP_BAD)/$(1).log,$(2))

drop-map-bad:
	@rm -rf $(DROP_MAP_BAD) && mkdir -p $(DROP_MAP_BAD)
	@$(call checks_bad_inputs,drop-map,$(DROP_MAP_GOOD))
	@sed '100s/,\([0-9.]*\)$$/,\1x/' $(DROP_MAP_GOOD) > $(DROP_MAP_BAD)/garbled.csv
	@sed '200s/,[^,]*$$//' $(DROP_MAP_GOOD) > $(DROP_MAP_BAD)/cut.csv
	@: > $(DROP_MAP_BAD)/empty.csv
	@for case in garbled cut; do \
	  if cmp -s $(DROP_MAP_GOOD) $(DROP_MAP_BAD)/$$case.csv; then \
	    echo "drop-map-bad: $$case: the file was not damaged"; exit 1; fi; \
	done
	$(call drop_map_bad,garbled,garbled.csv:100: cannot parse a number)
	$(call drop_map_bad,cut,cut.csv:200: cannot parse)
	$(call drop_map_bad,empty,empty.csv: empty file)
	$(call drop_map_bad,missing,missing.csv: no such file)
	@for case in garbled cut empty missing; do \
	  [ ! -e $(DROP_MAP_BAD)/$$case.png ] || { echo "drop-map-bad: $$case drew a map"; exit 1; }; \
	done
	@echo "drop-map-bad: the map failed on every damaged input"

# =============================================================================
# Checks on damaged layouts
# =============================================================================
include flow/common/checks_bad.mk

# =============================================================================
# Sign-off
# =============================================================================
# Every stage of both levels, the sign-off of each and the project's own
# checks. It takes over an hour and stays out of continuous integration.
include flow/common/signoff.mk

# =============================================================================
# Tool commands
# =============================================================================
include tools/tools.mk
-include tools/top.mk
include tools/views.mk
include tools/scan_sim.mk
include tools/netlist_sim.mk
include tools/flat_timing.mk
include tools/ci.mk

# =============================================================================
# Continuous integration
# =============================================================================
# The README's test command. It runs the function checks of both levels, the
# flow at full size to each level's final stage (the top's through its ECO
# stage), and the project's own checks on the results. Each sign-off run has its own output folder.
CI_OUT := build/signoff/ci

.PHONY: ci ci-model ci-function ci-flow ci-checks
ci: ci-model ci-function ci-flow ci-checks

ci-model:
	python3 model/test_model.py
	python3 model/make_vectors.py --check

ci-function:
	signoff run signoff/keygen_top.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI_OUT)/keygen_top.function
	signoff run signoff/keygen_tile.toml --only lock,design,bench,mutants -j $(THREADS) --out $(CI_OUT)/keygen_tile.function

ci-flow: final-tile eq-tile final-top eq-top

ci-checks: ci-flow early-tile early-top check-floorplan-top check-chains-tile check-chains-top \
           figures-tile checks-bad scan-sim-tile scan-sim-bad scan-description-bad
	signoff run signoff/keygen_tile.toml --only placement,macros,grid,routing -j $(THREADS) --out $(CI_OUT)/keygen_tile.layout
	python3 scripts/check_flow_slack.py signoff/pending \
	  tile:timing:build/tile/reports/route_timing.rpt \
	  tile:route:build/tile/flow/logs/asap7/keygen_tile/base/5_2_route.log \
	  top:eco:build/top/eco/eco.log \
	  top:eco-func:build/top/reports/eco_timing_func.rpt \
	  top:eco-shift:build/top/reports/eco_timing_shift.rpt \
	  top:eco-mbist:build/top/reports/eco_timing_mbist.rpt

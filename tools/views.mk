# =============================================================================
# views.mk : commands of the hand-off views (make views)
# =============================================================================
# The views of keygen_top and keygen_tile that the chip receives
# (integration notes, section 6), written under build/views/LEVEL/ from
# each level's final database alone:
#
#   LEVEL.gds              the flow's merged GDS (cells, the tile in the top)
#   LEVEL.lef              abstract; the top's with M1 to M7 blocked and VDD
#                          and VSS on M8 and M9 at its bumps
#   LEVEL.v                final netlist
#   LEVEL_CORNER.spef      parasitics, one file a corner name
#   LEVEL_MODE.sdc         each mode's constraints as the chip reads them
#   LEVEL_MODE_CORNER.lib  timing model of each mode at SS, TT and FF
#
# Each Liberty model comes from a laypnr session of its own (one mode, one
# corner), since with several corners loaded the fast view gets the slow
# clock-to-output. The top's models read the tile's own models of the same
# mode and corner for its eight tiles (func for func and mbist), and the
# SRAM's typical view at every corner. Session logs and the models' own SDC
# copies stay in build/views/work/. Included by the Makefile after top.mk.

VIEWS         := build/views
VIEWS_WORK    := $(VIEWS)/work
VIEWS_CORNERS := slow typical fast

# At most 3 threads for the view sessions, which run one after another
VIEWS_THREADS ?= 3

VIEWS_RCX      := $(ASAP7_DIR)/rcx_patterns.rules
VIEWS_SRAM_LIB := $(ASAP7_LIB)/fakeram7_64x256.lib

# Kit name of each corner
views_kit = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))

# The final databases, named by their absolute paths. Under the relative
# names of the Makefile the tile's database has a rule that reaches back to
# the layout stamps; under these names make finds no rule and takes the
# files as they stand, so that no view rebuilds a layout stage.
VIEWS_TILE_RESULTS := $(TILE_RESULTS)
VIEWS_TOP_RESULTS  := $(TOP_RESULTS)

VIEWS_TILE_MODES := func shift
VIEWS_TOP_MODES  := func shift mbist

# The tile's model of the mode that a top mode reads
views_tile_mode = $(if $(filter shift,$(1)),shift,func)

VIEWS_TILE_LIBS = $(call asap7_libs,$(call views_kit,$(1)),$(TILE_VT) $(TILE_NAMED_VT))
VIEWS_TOP_LIBS  = $(call asap7_libs,$(call views_kit,$(2)),$(TOP_VT) $(TOP_NAMED_VT)) \
                  $(VIEWS)/$(TILE_TOP)/$(TILE_TOP)_$(call views_tile_mode,$(1))_$(2).lib \
                  $(VIEWS_SRAM_LIB)

# -----------------------------------------------------------------------------
# Timing models and the modes' SDC
# -----------------------------------------------------------------------------
# $(call views_model,DESIGN,MODE,CORNER,RESULTS,LIBS,SDC FILES): the slow
# session of each mode also writes the mode's SDC as the chip reads it.
define views_model
$(VIEWS)/$(1)/$(1)_$(2)_$(3).lib $(if $(filter slow,$(3)),$(VIEWS)/$(1)/$(1)_$(2).sdc) &: \
    $(4)/6_final.odb $(6) flow/common/views.tcl $(filter $(VIEWS)/%,$(5))
	@mkdir -p $(VIEWS)/$(1) $(VIEWS_WORK)/$(1)
	@echo "views: $(1) $(2) $(3) in laypnr, log in $(VIEWS_WORK)/$(1)/$(2)_$(3).log"
	@VIEW_DB=$(4)/6_final.odb \
	VIEW_TOP=$(1) \
	VIEW_MODE=$(2) \
	VIEW_SDC=$(firstword $(6)) \
	VIEW_CORNER=$(3) \
	VIEW_KIT=$(call views_kit,$(3)) \
	VIEW_LIBS="$(strip $(5))" \
	VIEW_RCX=$(VIEWS_RCX) \
	VIEW_LIB=$(VIEWS)/$(1)/$(1)_$(2)_$(3).lib \
	VIEW_WORK=$(VIEWS_WORK)/$(1) \
	VIEW_HANDOFF=$(if $(filter slow,$(3)),$(VIEWS)/$(1)/$(1)_$(2).sdc) \
	$(LAYPNR) -threads $(VIEWS_THREADS) -exit flow/common/views.tcl > $(VIEWS_WORK)/$(1)/$(2)_$(3).log 2>&1 \
	  || { tail -5 $(VIEWS_WORK)/$(1)/$(2)_$(3).log; exit 1; }
	@grep -h "^views:" $(VIEWS_WORK)/$(1)/$(2)_$(3).log
endef

$(foreach mode,$(VIEWS_TILE_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(TILE_TOP),$(mode),$(corner),$(VIEWS_TILE_RESULTS),$(call VIEWS_TILE_LIBS,$(corner)),constraints/tile/$(mode).sdc))))

$(foreach mode,$(VIEWS_TOP_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(TOP_TOP),$(mode),$(corner),$(VIEWS_TOP_RESULTS),$(call VIEWS_TOP_LIBS,$(mode),$(corner)),constraints/top/$(mode).sdc $(filter-out constraints/top/$(mode).sdc,$(TOP_SDCS))))))

# -----------------------------------------------------------------------------
# Abstracts
# -----------------------------------------------------------------------------
# The tile's as the top reads it (tile_views.tcl). The top's from the same
# writer, then abstract_lef.py keeps M1 to M7 blocked and puts VDD and VSS
# on the M8 and M9 straps under each bump of their own net.
$(VIEWS)/$(TILE_TOP)/$(TILE_TOP).lef: $(VIEWS_TILE_RESULTS)/6_final.odb flow/common/views.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)/$(TILE_TOP)
	VIEW_DB=$< VIEW_TOP=$(TILE_TOP) VIEW_MODE=abstract VIEW_SDC= VIEW_CORNER=none \
	VIEW_WORK=$(VIEWS_WORK)/$(TILE_TOP) VIEW_ABSTRACT=$@ \
	$(LAYPNR) -threads $(VIEWS_THREADS) -exit flow/common/views.tcl > $(VIEWS_WORK)/$(TILE_TOP)/abstract.log 2>&1 \
	  || { tail -5 $(VIEWS_WORK)/$(TILE_TOP)/abstract.log; exit 1; }
	@grep -h "^views:" $(VIEWS_WORK)/$(TILE_TOP)/abstract.log

$(VIEWS)/$(TOP_TOP)/$(TOP_TOP).lef: $(VIEWS_TOP_RESULTS)/6_final.odb flow/common/views.tcl scripts/abstract_lef.py
	@mkdir -p $(@D) $(VIEWS_WORK)/$(TOP_TOP)
	VIEW_DB=$< VIEW_TOP=$(TOP_TOP) VIEW_MODE=abstract VIEW_SDC= VIEW_CORNER=none \
	VIEW_WORK=$(VIEWS_WORK)/$(TOP_TOP) \
	VIEW_ABSTRACT=$(VIEWS_WORK)/$(TOP_TOP)/$(TOP_TOP).raw.lef \
	VIEW_POWER=$(VIEWS_WORK)/$(TOP_TOP)/power.txt \
	$(LAYPNR) -threads $(VIEWS_THREADS) -exit flow/common/views.tcl > $(VIEWS_WORK)/$(TOP_TOP)/abstract.log 2>&1 \
	  || { tail -5 $(VIEWS_WORK)/$(TOP_TOP)/abstract.log; exit 1; }
	@grep -h "^views:" $(VIEWS_WORK)/$(TOP_TOP)/abstract.log
	python3 scripts/abstract_lef.py $(VIEWS_WORK)/$(TOP_TOP)/$(TOP_TOP).raw.lef \
	  --power $(VIEWS_WORK)/$(TOP_TOP)/power.txt \
	  --drop-obs M8 M9 --require-obs M1 M2 M3 M4 M5 M6 M7 -o $@

# -----------------------------------------------------------------------------
# GDS, netlist and parasitics, as the final stage wrote them
# -----------------------------------------------------------------------------
# The final stage's GDS is already merged: the kit's cells, and in the top
# the tile's own GDS. The kit has no layout of fakeram7_64x256, only its
# LEF, so the SRAM stays an empty cell there (flow/top/config.mk).
# One extraction rules file (rcx_patterns.rules) serves every corner, so the
# flow's one SPEF is written under each corner's name with that said in a
# comment at its head.
define views_copies
$(VIEWS)/$(1)/$(1).gds: $(2)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@.tmp && mv $$@.tmp $$@

$(VIEWS)/$(1)/$(1).v: $(2)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@.tmp && mv $$@.tmp $$@

$(VIEWS)/$(1)/$(1)_%.spef: $(2)/6_final.spef
	@mkdir -p $$(@D)
	{ printf '%s\n' \
	  '// $(1), $$* corner: parasitics of 6_final.odb, extracted by the final stage' \
	  '// with $(notdir $(VIEWS_RCX)), the one extraction rules file of the ASAP7 platform.' \
	  '// It serves every corner, so the files of the slow, typical and fast corners' \
	  '// are equal, apart from this comment.'; \
	  cat $$<; } > $$@.tmp && mv $$@.tmp $$@
endef

$(eval $(call views_copies,$(TILE_TOP),$(VIEWS_TILE_RESULTS)))
$(eval $(call views_copies,$(TOP_TOP),$(VIEWS_TOP_RESULTS)))

# -----------------------------------------------------------------------------
# The package
# -----------------------------------------------------------------------------
views_files = $(VIEWS)/$(1)/$(1).gds $(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(2),$(VIEWS)/$(1)/$(1)_$(mode).sdc \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(1)/$(1)_$(mode)_$(corner).lib))

VIEWS_FILES := $(call views_files,$(TILE_TOP),$(VIEWS_TILE_MODES)) \
               $(call views_files,$(TOP_TOP),$(VIEWS_TOP_MODES))

# The list of the package with sizes and checksums, and its notes
$(VIEWS)/MANIFEST.txt: $(VIEWS_FILES)
	@{ echo "Hand-off views of $(TOP_TOP) and $(TILE_TOP), written by make views."; \
	  echo "Notes:"; \
	  echo "- GDS: the final stage's merged GDS. fakeram7_64x256 is an empty cell: the kit has"; \
	  echo "  its LEF and no layout."; \
	  echo "- Liberty: one laypnr session a mode and corner, from the mode's SDC less"; \
	  echo "  set_driving_cell and set_timing_derate. The top's models read the tile's own"; \
	  echo "  model of the same corner ($(TILE_TOP)_func_* for func and mbist, _shift_* for"; \
	  echo "  shift) and the SRAM's typical view at every corner: SRAM arcs are estimates."; \
	  echo "  write_timing_model leaves out exceptions with -through or -to, so a model may"; \
	  echo "  be tighter than the block."; \
	  echo "- SPEF: one extraction rules file serves every corner; the three files are equal."; \
	  echo "- SDC: each mode's file with the project SDCs it sources in place and the"; \
	  echo "  sign-off helper at_mean_arrival resolved to a register clock pin of the layout."; \
	  echo "Files (bytes, sha256):"; \
	  (cd $(VIEWS) && for file in $(patsubst $(VIEWS)/%,%,$(VIEWS_FILES)); do \
	    printf '%12d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-16) $$file; done); \
	} > $@.tmp && mv $@.tmp $@

.PHONY: views
views: $(VIEWS)/MANIFEST.txt
	@sed -n '/^Files/,$$p' $<

# -----------------------------------------------------------------------------
# Package check
# -----------------------------------------------------------------------------
# Each corner's Liberty is held to the kit's Liberty of that corner.
VIEWS_KIT_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_$(call views_kit,$(corner))_nldm_220123.lib)

check_package = python3 scripts/check_package.py $(1) \
  --level $(TILE_TOP):$(subst $(space),$(comma),$(VIEWS_TILE_MODES)) \
  --level $(TOP_TOP):$(subst $(space),$(comma),$(VIEWS_TOP_MODES)) \
  --corner-lib $(VIEWS_KIT_LIBS) \
  --bumps $(TOP_TOP):flow/top/bumps.toml \
  --obstruct $(TOP_TOP):M1,M2,M3,M4,M5,M6,M7 \
  --empty-cell fakeram7_64x256

.PHONY: check-views-package
check-views-package:
	$(call check_package,$(VIEWS))

# A copy of the package, hard links but for two damaged files: one pin
# taken out of the top's LEF and the fast func model of the tile renamed to
# the slow corner. The check must fail on both, and on nothing else.
VIEWS_BAD := build/views_bad

.PHONY: views-bad
views-bad:
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	cp -al $(VIEWS) $(VIEWS_BAD)/views
	rm -rf $(VIEWS_BAD)/views/work
	awk '/^  PIN scan_in\[7\]$$/ {skip = 1} !skip {print} /^  END scan_in\[7\]$$/ {skip = 0}' \
	  $(VIEWS)/$(TOP_TOP)/$(TOP_TOP).lef > $(VIEWS_BAD)/lef.tmp
	rm $(VIEWS_BAD)/views/$(TOP_TOP)/$(TOP_TOP).lef && mv $(VIEWS_BAD)/lef.tmp $(VIEWS_BAD)/views/$(TOP_TOP)/$(TOP_TOP).lef
	sed -e 's/FF_0p77V_0C/SS_0p63V_100C/g' -e 's/nom_voltage : 0.77;/nom_voltage : 0.63;/' \
	  -e 's/nom_temperature : 0.0;/nom_temperature : 100.0;/' \
	  $(VIEWS)/$(TILE_TOP)/$(TILE_TOP)_func_fast.lib > $(VIEWS_BAD)/lib.tmp
	rm $(VIEWS_BAD)/views/$(TILE_TOP)/$(TILE_TOP)_func_fast.lib && mv $(VIEWS_BAD)/lib.tmp $(VIEWS_BAD)/views/$(TILE_TOP)/$(TILE_TOP)_func_fast.lib
	@if $(call check_package,$(VIEWS_BAD)/views) > $(VIEWS_BAD)/check.log 2>&1; then \
	  cat $(VIEWS_BAD)/check.log; echo "views-bad: the check passed a damaged package"; exit 1; fi
	@grep "^FAIL" $(VIEWS_BAD)/check.log
	@grep -q "^FAIL.*$(TOP_TOP) LEF pins.*missing: scan_in\[7\]" $(VIEWS_BAD)/check.log \
	  || { echo "views-bad: the check did not find the pin taken out of the LEF"; exit 1; }
	@grep -q "^FAIL.*$(TILE_TOP)_func_fast.lib corner" $(VIEWS_BAD)/check.log \
	  || { echo "views-bad: the check did not find the renamed corner"; exit 1; }
	@test $$(grep -c "^FAIL" $(VIEWS_BAD)/check.log) -eq 2 \
	  || { echo "views-bad: the check failed on more than the two damaged files"; exit 1; }
	@echo "views-bad: the check fails on the damaged package, as it must"

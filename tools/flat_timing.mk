# =============================================================================
# flat_timing.mk : flat timing of the top in laypnr
# =============================================================================
# The targets read the final netlists and extracted parasitics as they stand
# and never start the flow. A missing input stops a mode's session with an
# error, and the checker then fails on its report.

# Output folder, modes and the folder of their constraints
FLAT_TIMING_BUILD := build/flat_timing
FLAT_TIMING_MODES := func shift mbist
FLAT_TIMING_SDC_DIR ?= constraints/top

# Threads a session, 4 unless THREADS is given to make
FLAT_TIMING_THREADS ?= $(if $(filter command line environment,$(origin THREADS)),$(THREADS),4)

# Cell and SRAM Liberty of both levels, without the tile's own views
FLAT_TIMING_VT := $(TOP_VT) $(TOP_NAMED_VT) $(filter-out $(TOP_VT) $(TOP_NAMED_VT),$(TILE_VT) $(TILE_NAMED_VT))
FLAT_TIMING_SLOW_LIBS = $(call asap7_libs,SS,$(FLAT_TIMING_VT)) $(ASAP7_LIB)/fakeram7_64x256.lib
FLAT_TIMING_FAST_LIBS = $(call asap7_libs,FF,$(FLAT_TIMING_VT)) $(ASAP7_LIB)/fakeram7_64x256.lib

# Endpoints that may stay unconstrained, each with its reason
FLAT_TIMING_UNCLOCKED ?= constraints/top/unclocked_endpoints.txt

# Delay model of laypnr's timer (tools/hooks/flat_timing_model.tcl)
FLAT_TIMING_MODEL ?= tools/hooks/flat_timing_model.tcl

# Tile inputs. The parasitics are the sign-off's extraction of each level,
# which its run of that level writes one file a corner; the flow's own
# extraction gave the tile's nets 2 to 5% more load (6.8 ps on the tile's
# worst flat path of R18).
FLAT_TIMING_TILE_NETLIST   ?= $(TILE_BUILD)/$(TILE_TOP).v
FLAT_TIMING_TILE_SPEF_SLOW ?= build/signoff/$(TILE_TOP)/parasitics/SS.spef
FLAT_TIMING_TILE_SPEF_FAST ?= build/signoff/$(TILE_TOP)/parasitics/FF.spef

# Top inputs, the routed top by default. Until it is routed,
# FLAT_TIMING_TOP=estimated times a netlist and wires estimated here from a
# saved stage, which is a trial and no sign-off:
#   make flat-timing FLAT_TIMING_TOP=estimated
# While the route is unclosed, laypnr's extraction keeps no parasitics
# (RCX-0577), and FLAT_TIMING_TOP=extracted times the final netlist with
# parasitics that openroad extracts from the final DEF, shorts and opens as
# drawn, which is an estimate too.
FLAT_TIMING_TOP      ?= routed
FLAT_TIMING_TOP_DB   ?= $(TOP_RESULTS)/4_cts.odb
FLAT_TIMING_ESTIMATE := $(FLAT_TIMING_BUILD)/estimate_$(basename $(notdir $(FLAT_TIMING_TOP_DB)))

ifeq ($(FLAT_TIMING_TOP),estimated)
FLAT_TIMING_TOP_NETLIST   ?= $(FLAT_TIMING_ESTIMATE)/$(TOP_TOP).v
FLAT_TIMING_TOP_SPEF_SLOW ?= $(FLAT_TIMING_ESTIMATE)/$(TOP_TOP)_slow.spef
FLAT_TIMING_TOP_SPEF_FAST ?= $(FLAT_TIMING_ESTIMATE)/$(TOP_TOP)_fast.spef
FLAT_TIMING_TOP_FILES      = $(FLAT_TIMING_TOP_NETLIST) $(FLAT_TIMING_TOP_SPEF_SLOW) $(FLAT_TIMING_TOP_SPEF_FAST)
else ifeq ($(FLAT_TIMING_TOP),extracted)
FLAT_TIMING_TOP_NETLIST   ?= $(TOP_BUILD)/$(TOP_TOP).v
FLAT_TIMING_TOP_SPEF      ?= $(FLAT_TIMING_BUILD)/extracted/$(TOP_TOP).spef
FLAT_TIMING_TOP_SPEF_SLOW ?= $(FLAT_TIMING_TOP_SPEF)
FLAT_TIMING_TOP_SPEF_FAST ?= $(FLAT_TIMING_TOP_SPEF)
FLAT_TIMING_TOP_FILES      = $(FLAT_TIMING_TOP_SPEF)
else ifeq ($(FLAT_TIMING_TOP),routed)
FLAT_TIMING_TOP_NETLIST   ?= $(TOP_BUILD)/$(TOP_TOP).v
FLAT_TIMING_TOP_SPEF_SLOW ?= build/signoff/$(TOP_TOP)/parasitics/SS.spef
FLAT_TIMING_TOP_SPEF_FAST ?= build/signoff/$(TOP_TOP)/parasitics/FF.spef
FLAT_TIMING_TOP_FILES      =
else
$(error FLAT_TIMING_TOP is routed or estimated, not $(FLAT_TIMING_TOP))
endif

# -----------------------------------------------------------------------------
# Estimated top
# -----------------------------------------------------------------------------
$(FLAT_TIMING_ESTIMATE)/$(TOP_TOP).v $(FLAT_TIMING_ESTIMATE)/$(TOP_TOP)_slow.spef \
$(FLAT_TIMING_ESTIMATE)/$(TOP_TOP)_fast.spef &: $(call hashed,top,$(FLAT_TIMING_TOP_DB)) scripts/flat_timing.tcl flow/top/wire_rc.tcl
	rm -rf $(FLAT_TIMING_ESTIMATE)
	mkdir -p $(FLAT_TIMING_ESTIMATE)
	FLAT_ESTIMATE=$(FLAT_TIMING_ESTIMATE) \
	FLAT_TOP=$(TOP_TOP) \
	TIMING_DB=$(FLAT_TIMING_TOP_DB) \
	TIMING_SLOW_LIBS="$(strip $(FLAT_TIMING_SLOW_LIBS))" \
	TIMING_FAST_LIBS="$(strip $(FLAT_TIMING_FAST_LIBS))" \
	TIMING_WIRE_RC=flow/top/wire_rc.tcl \
	$(LAYPNR) -threads $(FLAT_TIMING_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_TIMING_ESTIMATE).log 2>&1 \
	  || (tail -5 $(FLAT_TIMING_ESTIMATE).log; exit 1)

# -----------------------------------------------------------------------------
# Top extracted by openroad
# -----------------------------------------------------------------------------
$(FLAT_TIMING_BUILD)/extracted/$(TOP_TOP).spef: $(call hashed,top,$(TOP_BUILD)/$(TOP_TOP).def) flow/top/extract.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	EXTRACT_LIBS="$(strip $(TOP_SLOW_LIBS))" \
	EXTRACT_LEFS="$(ASAP7_TECH_LEF) $(call asap7_lefs,$(TOP_VT) $(TOP_NAMED_VT)) $(TOP_TILE_LEF) $(ASAP7_LEF)/fakeram7_64x256.lef" \
	EXTRACT_DEF=$(TOP_BUILD)/$(TOP_TOP).def \
	EXTRACT_RC=$(ASAP7_DIR)/setRC.tcl \
	EXTRACT_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	EXTRACT_SPEF=$@ \
	$(OPENROAD) -no_splash -threads $(FLAT_TIMING_THREADS) -exit flow/top/extract.tcl > $(@D)/extract.log 2>&1 \
	  || (tail -5 $(@D)/extract.log; exit 1)
	@grep "^extract:" $(@D)/extract.log

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# $(call flat_timing_mode,OUT,MODE,TILE SPEF SLOW,TILE SPEF FAST)
flat_timing_mode = \
  FLAT_MODE=$(2) \
  FLAT_TOP=$(TOP_TOP) \
  FLAT_TILE=$(TILE_TOP) \
  FLAT_TOP_NETLIST=$(FLAT_TIMING_TOP_NETLIST) \
  FLAT_TILE_NETLIST=$(FLAT_TIMING_TILE_NETLIST) \
  FLAT_TOP_SPEF_SLOW=$(FLAT_TIMING_TOP_SPEF_SLOW) \
  FLAT_TOP_SPEF_FAST=$(FLAT_TIMING_TOP_SPEF_FAST) \
  FLAT_TILE_SPEF_SLOW=$(3) \
  FLAT_TILE_SPEF_FAST=$(4) \
  TIMING_SDC=$(FLAT_TIMING_SDC_DIR)/$(2).sdc \
  TIMING_SLOW_LIBS="$(strip $(FLAT_TIMING_SLOW_LIBS))" \
  TIMING_FAST_LIBS="$(strip $(FLAT_TIMING_FAST_LIBS))" \
  FLAT_TIMING_MODEL=$(FLAT_TIMING_MODEL) \
  $(LAYPNR) -threads $(FLAT_TIMING_THREADS) -exit scripts/flat_timing.tcl > $(1)/$(2).rpt 2>&1 \
    || { echo "$(1)/$(2).rpt: the session ended with status $$?"; status=1; }; \
  grep -hE "^flat_timing: |^Error" $(1)/$(2).rpt;

# $(call flat_timing_modes,OUT,TILE SPEF SLOW,TILE SPEF FAST), one session
# a mode; status is left at 1 if a session failed.
flat_timing_modes = \
  status=0; \
  $(foreach mode,$(FLAT_TIMING_MODES),$(call flat_timing_mode,$(1),$(mode),$(2),$(3)))

.PHONY: flat-timing flat-timing-bad

# Check of the layouts
flat-timing: $(FLAT_TIMING_TOP_FILES)
	rm -rf $(FLAT_TIMING_BUILD)/check
	mkdir -p $(FLAT_TIMING_BUILD)/check
	@$(call flat_timing_modes,$(FLAT_TIMING_BUILD)/check,$(FLAT_TIMING_TILE_SPEF_SLOW),$(FLAT_TIMING_TILE_SPEF_FAST)) \
	python3 scripts/flat_timing.py $(FLAT_TIMING_BUILD)/check --modes $(FLAT_TIMING_MODES) \
	  --unclocked $(FLAT_TIMING_UNCLOCKED) || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Damaged tile parasitics
# -----------------------------------------------------------------------------
# The same inputs, with one net taken out of the tile's SPEF, so that every
# tile instance has a net without parasitics. The target passes only when
# each session finished and the checker failed on the tiles' parasitics at
# every mode and corner, and on no unreadable report.
FLAT_TIMING_BAD := $(FLAT_TIMING_BUILD)/bad

# First net between two pins or more and no port
flat_timing_damage = \
  /^\*NAME_MAP/ { mapping = 1 } \
  /^\*D_NET/ { mapping = 0; net = $$2; held = $$0 ORS; inside = 1; ports = 0; pins = 0; next } \
  mapping && NF == 2 { names[$$1] = $$2 } \
  inside { \
    held = held $$0 ORS; ports += ($$1 == "*P"); pins += ($$1 == "*I"); \
    if ($$1 == "*END") { \
      inside = 0; \
      if (!removed && !ports && pins > 1) { removed = 1; print "removed net " names[net] " from the tile SPEF" > record } \
      else printf "%s", held; \
    } \
    next \
  } \
  { print } \
  END { if (!removed) exit 1 }

flat-timing-bad: $(FLAT_TIMING_TOP_FILES)
	rm -rf $(FLAT_TIMING_BAD)
	mkdir -p $(FLAT_TIMING_BAD)
	awk -v record=$(FLAT_TIMING_BAD)/removed.txt '$(flat_timing_damage)' $(FLAT_TIMING_TILE_SPEF_SLOW) \
	  > $(FLAT_TIMING_BAD)/$(TILE_TOP).spef
	@cat $(FLAT_TIMING_BAD)/removed.txt
	@$(call flat_timing_modes,$(FLAT_TIMING_BAD),$(FLAT_TIMING_BAD)/$(TILE_TOP).spef,$(FLAT_TIMING_BAD)/$(TILE_TOP).spef) \
	test $$status -eq 0 || { echo "flat-timing-bad: a session failed, so the check proves nothing"; exit 1; }; \
	python3 scripts/flat_timing.py $(FLAT_TIMING_BAD) --modes $(FLAT_TIMING_MODES) \
	  --unclocked $(FLAT_TIMING_UNCLOCKED) > $(FLAT_TIMING_BAD)/check.txt; \
	status=$$?; cat $(FLAT_TIMING_BAD)/check.txt; \
	test $$status -eq 1 || { echo "flat-timing-bad: the checker ended with $$status, not 1"; exit 1; }; \
	! grep -q "^FAIL report" $(FLAT_TIMING_BAD)/check.txt \
	  || { echo "flat-timing-bad: a report could not be read"; exit 1; }; \
	found=$$(grep -cE "^FAIL parasitics: .* [1-9][0-9]* of them in the tiles" $(FLAT_TIMING_BAD)/check.txt); \
	test $$found -eq $(words $(FLAT_TIMING_MODES) $(FLAT_TIMING_MODES)) \
	  || { echo "flat-timing-bad: the tiles' missing net was found at $$found of the mode and corner pairs"; exit 1; }; \
	echo "flat-timing-bad: the check failed on the damaged parasitics, as it should"

# =============================================================================
# tools.mk : commands of synthesis, layout and the flow
# =============================================================================
# Synthesis is gatesyn, placement and routing laypnr inside the
# OpenROAD-flow-scripts make flow, pictures openroad. The Makefile gives the
# targets and their inputs; this file gives the commands.

GATESYN  := gatesyn
LAYPNR   := /usr/local/bin/laypnr
OPENROAD := openroad

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7_DIR)/lib/NLDM
ASAP7_LEF := $(ASAP7_DIR)/lef

# Liberty of one corner (SS, FF) for a list of flavours (LVT, SLVT, RVT)
asap7_libs = $(foreach vt,$(2), \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

# Cell LEF of a list of flavours
asap7_lefs = $(foreach vt,$(1),$(ASAP7_LEF)/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)

ASAP7_TECH_LEF := $(ASAP7_LEF)/asap7_tech_1x_201209.lef

# =============================================================================
# Tile synthesis
# =============================================================================
# The named RVT cells come last, after the flavours that synthesis may use.
TILE_SYNTH_LIBS := $(call asap7_libs,SS,$(TILE_VT)) \
                   $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                   $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

$(TILE_NETLIST):
	@mkdir -p $(@D)/reports
	printf '%s\n' $(TILE_RTL) > $(@D)/files.f
	SYNTH_TOP=$(TILE_TOP) \
	SYNTH_FILE_LIST=$(@D)/files.f \
	SYNTH_SDC=$(TILE_SDC) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(strip $(TILE_SYNTH_LIBS))" \
	SYNTH_LEFS="$(ASAP7_TECH_LEF) $(call asap7_lefs,$(TILE_VT) $(TILE_NAMED_VT))" \
	SYNTH_WIRE_RC=$(ASAP7_DIR)/setRC.tcl \
	SYNTH_DONT_USE="$(TILE_DONT_USE)" \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(@D)/reports \
	SYNTH_STAGES=$(@D)/stages \
	$(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1
	@grep -E "FLOW-040|PROOF-001" $(@D)/synth.log

# =============================================================================
# Tile layout
# =============================================================================
# The flow takes the netlist as given: 1_2_yosys.v and its SDC are copied in
# by the floorplan rule and named to make with -o, so that the flow never
# synthesizes. Each rule below runs the flow's own steps of one stage.
TILE_FLOW_HOME := $(CURDIR)/$(TILE_BUILD)/flow
TILE_RESULTS   := $(TILE_FLOW_HOME)/results/asap7/$(TILE_TOP)/base
TILE_REPORTS   := $(TILE_BUILD)/reports

TILE_FLOW = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk \
    WORK_HOME=$(TILE_FLOW_HOME) \
    OPENROAD_EXE=$(LAYPNR) \
    NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(CURDIR)/$(TILE_NETLIST) \
    -o $(TILE_RESULTS)/1_2_yosys.v \
    -o $(TILE_RESULTS)/1_2_yosys.sdc

# Slow and fast Liberty for the timing reports
TILE_SLOW_LIBS := $(call asap7_libs,SS,$(TILE_VT) $(TILE_NAMED_VT))
TILE_FAST_LIBS := $(call asap7_libs,FF,$(TILE_VT) $(TILE_NAMED_VT))

# Timing of a saved stage: $(call tile_timing,DATABASE,REPORT,PROPAGATED[,RCX])
tile_timing = TIMING_DB=$(1) \
  TIMING_PROPAGATED=$(3) \
  TIMING_RCX=$(4) \
  TIMING_SLOW_LIBS="$(strip $(TILE_SLOW_LIBS))" \
  TIMING_FAST_LIBS="$(strip $(TILE_FAST_LIBS))" \
  TIMING_SDC=$(TILE_SDC) \
  TIMING_WIRE_RC=$(ASAP7_DIR)/setRC.tcl \
  $(LAYPNR) -threads $(THREADS) -exit flow/tile/report_timing.tcl > $(2) 2>&1

$(TILE_BUILD)/stamps/floorplan:
	@mkdir -p $(@D) $(TILE_RESULTS)
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_FLOW_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_FLOW) do-1_synth do-floorplan
	touch $@

$(TILE_BUILD)/stamps/place:
	@mkdir -p $(@D) $(TILE_REPORTS)
	$(TILE_FLOW) do-place
	$(call tile_timing,$(TILE_RESULTS)/3_place.odb,$(TILE_REPORTS)/place_timing.rpt,0)
	@grep -iE "^(worst slack|tns)" $(TILE_REPORTS)/place_timing.rpt
	touch $@

$(TILE_BUILD)/stamps/cts:
	$(TILE_FLOW) do-cts
	$(call tile_timing,$(TILE_RESULTS)/4_cts.odb,$(TILE_REPORTS)/cts_timing.rpt,1)
	@grep -iE "^(worst slack|tns|corner|clock)" $(TILE_REPORTS)/cts_timing.rpt
	touch $@

$(TILE_BUILD)/stamps/route:
	$(TILE_FLOW) do-route
	$(call tile_timing,$(TILE_RESULTS)/5_route.odb,$(TILE_REPORTS)/route_timing.rpt,1,$(ASAP7_DIR)/rcx_patterns.rules)
	@grep -iE "^(worst slack|tns|corner|clock)" $(TILE_REPORTS)/route_timing.rpt
	touch $@

# Fill and the final report write 6_final.odb, .def and .v ahead of
# extraction, then the platform's layer map merges the cells into the GDS.
$(TILE_BUILD)/stamps/final:
	$(TILE_FLOW) do-finish
	$(TILE_FLOW) do-gds
	touch $@

$(TILE_FINAL_FILES) &:
	cp $(TILE_RESULTS)/6_final.def $(TILE_BUILD)/$(TILE_TOP).def
	cp $(TILE_RESULTS)/6_final.v $(TILE_BUILD)/$(TILE_TOP).v
	cp $(TILE_RESULTS)/6_final.gds $(TILE_BUILD)/$(TILE_TOP).gds

# Placed DEF for sign-off and pictures; openroad can't read laypnr's database
$(TILE_BUILD)/$(TILE_TOP).place.def:
	DEF_DB=$(TILE_RESULTS)/3_place.odb DEF_OUT=$@ $(LAYPNR) -exit flow/tile/write_def.tcl > $(TILE_REPORTS)/write_def.log 2>&1

# Scan description, traced from the placed database
$(TILE_SCAN_REPORT):
	SCAN_DB=$(TILE_RESULTS)/3_place.odb SCAN_REPORT_DIR=$(TILE_REPORTS) \
	$(LAYPNR) -exit flow/common/scan_report.tcl > $(TILE_REPORTS)/scan_report.log 2>&1 \
	  || (grep -E "scan_report|Error" $(TILE_REPORTS)/scan_report.log; exit 1)
	@grep "chains .* spread" $(TILE_REPORTS)/scan_$(TILE_TOP).txt

$(TILE_BUILD)/place.png $(TILE_BUILD)/route.png:
	QT_QPA_PLATFORM=offscreen \
	IMAGE_LEFS="$(ASAP7_TECH_LEF) $(call asap7_lefs,$(TILE_VT) $(TILE_NAMED_VT))" \
	IMAGE_DEF=$(CURDIR)/$< IMAGE_OUT=$(CURDIR)/$@ \
	$(OPENROAD) -no_splash -exit flow/tile/image.tcl > $(TILE_REPORTS)/$(basename $(@F))_image.log 2>&1

# =============================================================================
# Tile equivalence
# =============================================================================
# eqcheck proves the final netlist against the RTL in functional mode, with
# scan enable held low and the scan outputs taken off both designs. The job
# runs in its own folder, reached by its real path, with the inputs in in/
# below it, and the stages of synthesis guide it.
TILE_EQ := $(TILE_BUILD)/eq

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: eq-tile
eq-tile: $(TILE_BUILD)/$(TILE_TOP).v $(TILE_NETLIST) tools/eq_tile.yaml
	rm -rf $(TILE_EQ)
	mkdir -p $(TILE_EQ)/in
	$(GATESYN) ref --top $(TILE_TOP) $(addprefix --lib ,$(TILE_SLOW_LIBS)) --remove-port scan_out \
	  -o $(TILE_EQ)/in/ref.v $(TILE_RTL) > $(TILE_EQ)/ref.log 2>&1
	python3 scripts/remove_ports.py $(TILE_BUILD)/$(TILE_TOP).v --top $(TILE_TOP) --port scan_out \
	  -o $(TILE_EQ)/in/net.v
	cp -r $(dir $(TILE_NETLIST))stages $(TILE_EQ)/in/stages
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(TILE_SLOW_LIBS)))|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/eq_tile.yaml > $(TILE_EQ)/job.yaml
	cd $$(realpath $(TILE_EQ)) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; exit $$status

# =============================================================================
# Top equivalence
# =============================================================================
# The same proof for the final top netlist, with the tiles and SRAMs as boxes
# compared at their pins. The scan stitch drives each tile's scan_in from a
# lockup latch, where the RTL ties it low. The tile's own proof holds scan_en
# low and shows that no tile output then depends on scan_in, so the copy of
# the netlist ties those pins low as the RTL does.
TOP_EQ := $(TOP_BUILD)/eq
TOP_EQ_LIBS = $(TOP_SLOW_LIBS)

.PHONY: eq-top
eq-top: $(TOP_BUILD)/$(TOP_TOP).v tools/eq_top.yaml
	rm -rf $(TOP_EQ)
	mkdir -p $(TOP_EQ)/in
	$(GATESYN) ref --top $(TOP_TOP) $(addprefix --lib ,$(TOP_EQ_LIBS)) --remove-port scan_out \
	  -o $(TOP_EQ)/in/ref.v $(TOP_RTL) > $(TOP_EQ)/ref.log 2>&1
	python3 scripts/remove_ports.py $(TOP_BUILD)/$(TOP_TOP).v --top $(TOP_TOP) --port scan_out \
	  -o $(TOP_EQ)/net_ports.v
	python3 scripts/tie_macro_pins.py $(TOP_EQ)/net_ports.v --macro keygen_tile --pin scan_in --width 5 \
	  -o $(TOP_EQ)/in/net.v
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(strip $(TOP_EQ_LIBS)),'$(realpath $(lib))'))|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/eq_top.yaml > $(TOP_EQ)/job.yaml
	cd $$(realpath $(TOP_EQ)) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; exit $$status

# =============================================================================
# top.mk : commands of the top's synthesis, layout and views
# =============================================================================
# gatesyn synthesizes, laypnr runs the flow, the views and the reports,
# openroad draws the picture. flow/top/top.mk gives the targets and inputs.

# =============================================================================
# Tile views
# =============================================================================
# One laypnr session a corner, so that each view keeps its own clock-to-output
tile_view = VIEW_DB=$(TOP_TILE_DB) \
  VIEW_CORNER=$(1) \
  VIEW_LIBS="$(strip $(call asap7_libs,$(2),$(TILE_VT) $(TILE_NAMED_VT)))" \
  VIEW_SDC=constraints/tile/func.sdc \
  VIEW_RC=$(ASAP7_DIR)/setRC.tcl \
  VIEW_RCX=$(ASAP7_DIR)/rcx_patterns.rules \
  VIEW_OUT=$(TOP_BUILD)/views.new \
  $(LAYPNR) -threads $(THREADS) -exit flow/top/tile_views.tcl > $(TOP_BUILD)/views.new/$(1).log 2>&1

$(TOP_TILE_FILES) &:
	@rm -rf $(TOP_BUILD)/views.new
	@mkdir -p $(TOP_BUILD)/views.new
	$(call tile_view,slow,SS)
	$(call tile_view,typical,TT)
	$(call tile_view,fast,FF)
	@grep -h "tile_views:" $(TOP_BUILD)/views.new/*.log
	rm -rf $(TOP_TILE_VIEWS) && mv $(TOP_BUILD)/views.new $(TOP_TILE_VIEWS)

# =============================================================================
# Synthesis
# =============================================================================
# Macros' Liberty last, since the first file sets the units
TOP_SYNTH_LIBS := $(call asap7_libs,SS,$(TOP_VT)) \
                  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                  $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                  $(call TOP_TILE_LIB,slow) \
                  $(ASAP7_LIB)/fakeram7_64x256.lib

$(TOP_NETLIST):
	@mkdir -p $(@D)/reports
	printf '%s\n' $(TOP_RTL) > $(@D)/files.f
	SYNTH_TOP=$(TOP_TOP) \
	SYNTH_FILE_LIST=$(@D)/files.f \
	SYNTH_SDC=$(TOP_SDC) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(strip $(TOP_SYNTH_LIBS))" \
	SYNTH_LEFS="$(ASAP7_TECH_LEF) $(call asap7_lefs,$(TOP_VT) $(TOP_NAMED_VT))" \
	SYNTH_WIRE_RC=$(ASAP7_DIR)/setRC.tcl \
	SYNTH_DONT_USE="$(TOP_DONT_USE)" \
	SYNTH_LATE_DERATE=1.10 \
	SYNTH_EFFORT=medium \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(@D)/reports \
	$(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1
	@grep -E "FLOW-040|PROOF-001" $(@D)/synth.log

# =============================================================================
# Layout
# =============================================================================
# The flow takes the netlist as given: 1_2_yosys.v and its SDC are copied in
# by the floorplan rule and named to make with -o, so that it never
# synthesizes.
TOP_FLOW_HOME := $(CURDIR)/$(TOP_BUILD)/flow
TOP_RESULTS   := $(TOP_FLOW_HOME)/results/asap7/$(TOP_TOP)/base
TOP_REPORTS   := $(TOP_BUILD)/reports

TOP_FLOW = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
    WORK_HOME=$(TOP_FLOW_HOME) \
    OPENROAD_EXE=$(LAYPNR) \
    NUM_CORES=$(THREADS) \
    TOP_TILE_VIEWS=$(CURDIR)/$(TOP_TILE_VIEWS) \
    SYNTH_NETLIST_FILES=$(CURDIR)/$(TOP_NETLIST) \
    -o $(TOP_RESULTS)/1_2_yosys.v \
    -o $(TOP_RESULTS)/1_2_yosys.sdc

TOP_SLOW_LIBS := $(call asap7_libs,SS,$(TOP_VT) $(TOP_NAMED_VT)) $(call TOP_TILE_LIB,slow) $(ASAP7_LIB)/fakeram7_64x256.lib
TOP_FAST_LIBS := $(call asap7_libs,FF,$(TOP_VT) $(TOP_NAMED_VT)) $(call TOP_TILE_LIB,fast) $(ASAP7_LIB)/fakeram7_64x256.lib

# Timing of a saved stage: $(call top_timing,DATABASE,SDC,REPORT[,PROPAGATED[,RCX]]).
# Before the tree the flow's constraints model the tiles' clock lead.
top_timing = TIMING_DB=$(1) \
  TIMING_PROPAGATED=$(4) \
  TIMING_RCX=$(5) \
  TIMING_SLOW_LIBS="$(strip $(TOP_SLOW_LIBS))" \
  TIMING_FAST_LIBS="$(strip $(TOP_FAST_LIBS))" \
  TIMING_SDC=$(2) \
  TIMING_WIRE_RC=flow/top/wire_rc.tcl \
  $(LAYPNR) -threads $(THREADS) -exit flow/top/report_timing.tcl > $(3) 2>&1

$(TOP_BUILD)/stamps/floorplan:
	@mkdir -p $(@D) $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_FLOW_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan
	touch $@

flow/top/bumps.toml:
	@mkdir -p $(TOP_BUILD)/ir
	BUMP_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMP_TOML=$@ BUMP_LOC=$(TOP_BUILD)/ir \
	$(LAYPNR) -exit flow/top/bumps.tcl > $(TOP_BUILD)/ir/bumps.log 2>&1
	@grep "bumps:" $(TOP_BUILD)/ir/bumps.log

$(TOP_BUILD)/ir/grid_ir.%.log:
	IR_ODB=$(TOP_RESULTS)/2_floorplan.odb IR_LOC=$(TOP_BUILD)/ir IR_WORKLOAD=$* \
	$(LAYPNR) -threads $(THREADS) -exit flow/top/grid_ir.tcl > $@.tmp 2>&1 || (grep "grid_ir:" $@.tmp; exit 1)
	mv $@.tmp $@
	@grep "grid_ir:" $@

$(TOP_BUILD)/ir/final_ir.%.log:
	@mkdir -p $(TOP_BUILD)/ir/final
	IR_ODB=$(TOP_RESULTS)/6_final.odb IR_LOC=$(TOP_BUILD)/ir IR_OUT=$(TOP_BUILD)/ir/final IR_WORKLOAD=$* \
	IR_POWER=$(TOP_IR_POWER_$*) IR_TILE_POWER=$(TOP_IR_TILE_POWER) IR_MACRO_MW="$(TOP_IR_MACRO_MW)" \
	$(LAYPNR) -threads $(THREADS) -exit flow/top/final_ir.tcl > $@.tmp 2>&1 || (grep -E "final_ir:|Error" $@.tmp; exit 1)
	mv $@.tmp $@
	@grep "final_ir:" $@

$(TOP_BUILD)/stamps/place:
	@mkdir -p $(@D) $(TOP_REPORTS)
	$(TOP_FLOW) do-place
	$(call top_timing,$(TOP_RESULTS)/3_place.odb,$(TOP_FLOW_SDC),$(TOP_REPORTS)/place_timing.rpt)
	@grep -iE "^(worst slack|tns)" $(TOP_REPORTS)/place_timing.rpt
	touch $@

# The flow's step writes 4_1_cts.odb and 4_cts.sdc; the shift mode's hold
# repair then writes 4_cts.odb in place of the flow's copy.
$(TOP_BUILD)/stamps/cts:
	$(TOP_FLOW) do-4_1_cts
	SHIFT_DB=$(TOP_RESULTS)/4_1_cts.odb \
	SHIFT_DB_OUT=$(TOP_RESULTS)/4_cts.odb \
	SHIFT_SLOW_LIBS="$(strip $(TOP_SLOW_LIBS))" \
	SHIFT_FAST_LIBS="$(strip $(TOP_FAST_LIBS))" \
	SHIFT_SDC=constraints/top/shift.sdc \
	SHIFT_WIRE_RC=flow/top/wire_rc.tcl \
	SHIFT_DONT_USE="$(TOP_DONT_USE)" \
	$(LAYPNR) -threads $(THREADS) -exit flow/top/shift_hold.tcl > $(TOP_REPORTS)/shift_hold.log 2>&1
	@grep -E "^(worst slack|tns)|post_cts:" $(TOP_REPORTS)/shift_hold.log $(TOP_FLOW_HOME)/logs/asap7/$(TOP_TOP)/base/4_1_cts.log
	$(foreach mode,func shift mbist, \
	  $(call top_timing,$(TOP_RESULTS)/4_cts.odb,constraints/top/$(mode).sdc,$(TOP_REPORTS)/cts_timing_$(mode).rpt,1);)
	@grep -E "^(worst slack|tns|corner )" $(TOP_REPORTS)/cts_timing_*.rpt
	touch $@

$(TOP_BUILD)/stamps/route:
	rm -f $(TOP_RESULTS)/5_2_route-open.odb $(TOP_REPORTS)/route_open.txt
	if ! $(TOP_FLOW) do-route; then \
	  test -f $(TOP_RESULTS)/5_2_route-open.odb || exit 1; \
	  echo "detailed routing left unrouted nets and violations" > $(TOP_REPORTS)/route_open.txt; \
	  cp $(TOP_RESULTS)/5_2_route-open.odb $(TOP_RESULTS)/5_2_route.odb; \
	  $(TOP_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc; \
	elif grep -q "DRT-9910" $(TOP_FLOW_HOME)/logs/asap7/$(TOP_TOP)/base/5_2_route.log; then \
	  echo "detailed routing connected every net and left router violations" > $(TOP_REPORTS)/route_open.txt; \
	fi
	$(foreach mode,func shift mbist, \
	  $(call top_timing,$(TOP_RESULTS)/5_route.odb,constraints/top/$(mode).sdc,$(TOP_REPORTS)/route_timing_$(mode).rpt,1,$(ASAP7_DIR)/rcx_patterns.rules);)
	@grep -E "^(worst slack|tns|corner )" $(TOP_REPORTS)/route_timing_*.rpt
	touch $@

# ECO: the saved copy of the routed database is taken once from the route
# stage; a 5_route.odb that the ECO wrote is never taken for it.
$(TOP_ECO_INPUT):
	@mkdir -p $(@D)
	@if test -f $(TOP_ECO)/output.sha256 && sha256sum --status -c $(TOP_ECO)/output.sha256; then \
	  echo "$(TOP_RESULTS)/5_route.odb is the ECO's output, not the route stage's: make route-top again"; exit 1; fi
	cp $(TOP_RESULTS)/5_route.odb $@.tmp
	mv $@.tmp $@

# Hold-cell tables of a database, one laypnr session a mode and corner, two
# threads each and THREADS in all, and from the first session the graph of
# the hold cells: $(call top_eco_tables,DATABASE,FOLDER)
TOP_ECO_JOBS = $(shell echo $$(( $(THREADS) / 2 > 0 ? $(THREADS) / 2 : 1 )))

top_eco_tables = rm -rf $(2) && mkdir -p $(2) && \
  printf '%s\n' $(foreach mode,$(TOP_ECO_MODES),$(mode):slow $(mode):fast) | \
  ECO_DB=$(1) ECO_DIR=$(2) \
  ECO_SLOW_LIBS="$(strip $(TOP_SLOW_LIBS))" ECO_FAST_LIBS="$(strip $(TOP_FAST_LIBS))" \
  ECO_WIRE_RC=flow/top/wire_rc.tcl ECO_RCX=$(ASAP7_DIR)/rcx_patterns.rules LAYPNR=$(LAYPNR) \
  xargs -P $(TOP_ECO_JOBS) -n 1 sh -c 'm=$${0%%:*}; c=$${0\#*:}; \
    if [ $$c = slow ]; then libs="$$ECO_SLOW_LIBS"; else libs="$$ECO_FAST_LIBS"; fi; \
    graph=; if [ $$0 = $(firstword $(TOP_ECO_MODES)):slow ]; then graph=$$ECO_DIR/graph.txt; fi; \
    ECO_LIBS="$$libs" ECO_SDC=constraints/top/$$m.sdc ECO_TABLE=$$ECO_DIR/$${m}_$$c.txt ECO_LABEL=$$m/$$c ECO_GRAPH=$$graph \
    $$LAYPNR -threads 2 -exit flow/top/eco_tables.tcl > $$ECO_DIR/$${m}_$$c.log 2>&1 \
      || { echo "eco_tables: $$m/$$c failed, see $$ECO_DIR/$${m}_$$c.log"; exit 255; }'

# The ECO itself: tables of the routed copy, the cells to remove, the edit
# and route, then the three modes' timing reports as the route stage writes
# them and the tables of the result.
$(TOP_BUILD)/stamps/eco:
	@mkdir -p $(TOP_ECO) $(TOP_REPORTS)
	rm -f $(TOP_ECO)/output.sha256
	$(call top_eco_tables,$(TOP_ECO_INPUT),$(TOP_ECO)/tables_in)
	@grep -h "eco_tables:" $(TOP_ECO)/tables_in/*.log
	python3 flow/top/eco_select.py $(TOP_ECO)/tables_in/*_*.txt --graph $(TOP_ECO)/tables_in/graph.txt \
	  --margin $(TOP_ECO_KEEP) -o $(TOP_ECO)/remove.txt
	ECO_DB_IN=$(TOP_ECO_INPUT) \
	ECO_DB_REMOVED=$(TOP_ECO)/5_route.removed.odb \
	ECO_DB_OUT=$(TOP_ECO)/5_route.eco.odb \
	ECO_DEF_OUT=$(TOP_ECO)/$(TOP_TOP).eco.def \
	ECO_SLOW_LIBS="$(strip $(TOP_SLOW_LIBS))" \
	ECO_FAST_LIBS="$(strip $(TOP_FAST_LIBS))" \
	ECO_MODES="$(TOP_ECO_MODES)" \
	ECO_SDC_DIR=constraints/top \
	ECO_WIRE_RC=flow/top/wire_rc.tcl \
	ECO_RCX=$(ASAP7_DIR)/rcx_patterns.rules \
	ECO_REMOVE=$(TOP_ECO)/remove.txt \
	ECO_DONT_USE="$(TOP_DONT_USE)" \
	ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	ECO_HOLD_HOOK=tools/hooks/top_eco_hold.tcl \
	ECO_LENGTH_HOOK=tools/hooks/top_eco_length.tcl \
	ECO_SLEW_SETUP_GUARD=$(TOP_ECO_SLEW_GUARD) \
	ECO_REPAIR=$(TOP_ECO_REPAIR) ECO_LIMIT_REPAIR=$(TOP_ECO_LIMIT_REPAIR) \
	ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	ECO_SLEW_REPEATERS=$(TOP_ECO_SLEW_REPEATERS) ECO_SLEW_REPEATER=$(TOP_ECO_SLEW_REPEATER) \
	ECO_SLEW_REPEATER_GUARD=$(TOP_ECO_SLEW_REPEATER_GUARD) \
	ECO_SWAP_SETUP=$(TOP_ECO_SWAP_SETUP) ECO_SWAP_HOLD=$(TOP_ECO_SWAP_HOLD) \
	ECO_SWAP_SETUP_GUARD=$(TOP_ECO_SWAP_SETUP_GUARD) ECO_SWAP_HOLD_GUARD=$(TOP_ECO_SWAP_HOLD_GUARD) \
	ECO_ROUTE_ITERATIONS=10 \
	ECO_MIN_LAYER=M2 ECO_MAX_LAYER=M7 \
	$(LAYPNR) -threads $(THREADS) -exit flow/top/eco.tcl > $(TOP_ECO)/eco.log 2>&1 \
	  || { grep "^eco:" $(TOP_ECO)/eco.log; tail -5 $(TOP_ECO)/eco.log; exit 1; }
	cp $(TOP_ECO)/5_route.eco.odb $(TOP_RESULTS)/5_route.odb
	sha256sum $(TOP_RESULTS)/5_route.odb > $(TOP_ECO)/output.sha256
	$(foreach mode,func shift mbist, \
	  $(call top_timing,$(TOP_RESULTS)/5_route.odb,constraints/top/$(mode).sdc,$(TOP_REPORTS)/eco_timing_$(mode).rpt,1,$(ASAP7_DIR)/rcx_patterns.rules);)
	$(call top_eco_tables,$(TOP_RESULTS)/5_route.odb,$(TOP_ECO)/tables_out)
	@grep -h "^eco:" $(TOP_ECO)/eco.log
	@grep -h "eco_tables:" $(TOP_ECO)/tables_out/*.log
	@grep -E "^(worst slack|tns|corner )" $(TOP_REPORTS)/eco_timing_*.rpt
	touch $@

# Filler cells and the final report write 6_final.odb, .def and .v, then the
# platform's layer map merges the cells, the tile and the SRAM into the GDS.
$(TOP_BUILD)/stamps/final:
	if ! $(TOP_FLOW) do-finish; then \
	  test -f $(TOP_REPORTS)/route_open.txt && test -f $(TOP_RESULTS)/6_final.odb || exit 1; \
	  echo "final report stopped on the unclosed route; no SPEF" >> $(TOP_REPORTS)/route_open.txt; \
	fi
	$(TOP_FLOW) do-gds
	touch $@

$(TOP_FINAL_FILES) &:
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/$(TOP_TOP).def
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/$(TOP_TOP).v
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/$(TOP_TOP).gds

# Placed DEF for sign-off and pictures; openroad can't read laypnr's database
$(TOP_BUILD)/$(TOP_TOP).place.def:
	DEF_DB=$(TOP_RESULTS)/3_place.odb DEF_OUT=$@ $(LAYPNR) -exit flow/top/write_def.tcl > $(TOP_REPORTS)/write_def.log 2>&1

$(TOP_BUILD)/$(TOP_TOP).cts.def:
	DEF_DB=$(TOP_RESULTS)/4_cts.odb DEF_OUT=$@ $(LAYPNR) -exit flow/top/write_def.tcl > $(TOP_REPORTS)/write_cts_def.log 2>&1

# Scan description, traced from the placed database
$(TOP_SCAN_REPORT):
	SCAN_DB=$(TOP_RESULTS)/3_place.odb SCAN_REPORT_DIR=$(TOP_REPORTS) SCAN_TILE_REPORT=$(TILE_SCAN_REPORT) \
	$(LAYPNR) -exit flow/common/scan_report.tcl > $(TOP_REPORTS)/scan_report.log 2>&1 \
	  || (grep -E "scan_report|Error" $(TOP_REPORTS)/scan_report.log; exit 1)
	@grep "chains .* spread" $(TOP_REPORTS)/scan_$(TOP_TOP).txt

$(TOP_BUILD)/place.png $(TOP_BUILD)/route.png:
	QT_QPA_PLATFORM=offscreen \
	IMAGE_LEFS="$(ASAP7_TECH_LEF) $(call asap7_lefs,$(TOP_VT) $(TOP_NAMED_VT)) $(TOP_TILE_LEF) $(ASAP7_LEF)/fakeram7_64x256.lef" \
	IMAGE_DEF=$(CURDIR)/$< IMAGE_OUT=$(CURDIR)/$@ IMAGE_WIDTH=2000 \
	$(OPENROAD) -no_splash -exit flow/top/image.tcl > $(TOP_REPORTS)/$(basename $(@F))_image.log 2>&1

$(TOP_BUILD)/route_small.png:
	QT_QPA_PLATFORM=offscreen \
	IMAGE_LEFS="$(ASAP7_TECH_LEF) $(call asap7_lefs,$(TOP_VT) $(TOP_NAMED_VT)) $(TOP_TILE_LEF) $(ASAP7_LEF)/fakeram7_64x256.lef" \
	IMAGE_DEF=$(CURDIR)/$< IMAGE_OUT=$(CURDIR)/$@ IMAGE_WIDTH=800 \
	$(OPENROAD) -no_splash -exit flow/top/image.tcl > $(TOP_REPORTS)/$(basename $(@F))_image.log 2>&1

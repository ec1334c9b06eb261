# =============================================================================
# scan_sim.mk : scan shift simulation of the final netlists
# =============================================================================
# Poppy runs the benches of sim/scan on the kit's cell models; laypnr writes
# the top's netlist from its newest database until the routed one exists.
# The targets read the flow's netlists and scan descriptions as they stand
# and never start the flow, so run scan-tile or scan-top first after a new
# placement. A missing input stops them with an error.

POPPY := poppy

SCAN_SIM_BUILD   := build/scan_sim
SCAN_SIM_THREADS ?= 3
SCAN_SIM_SEED    ?= 1
SCAN_SIM_MARGIN  ?= 64
SCAN_SIM_TIMEOUT ?= 900

SCAN_SIM_TILE_NETLIST ?= $(TILE_BUILD)/$(TILE_TOP).v
SCAN_SIM_TILE_CSV     ?= $(TILE_SCAN_REPORT)
SCAN_SIM_TILE_ORDER   ?= $(TILE_BUILD)/reports/scan_$(TILE_TOP)_order.csv
SCAN_SIM_TOP_CSV      ?= $(TOP_SCAN_REPORT)
SCAN_SIM_TOP_ORDER    ?= $(TOP_BUILD)/reports/scan_$(TOP_TOP)_order.csv
SCAN_SIM_MEMORY       := sim/fakeram7_64x256.sv

# The routed top netlist once the flow has written it, until then one
# written here from the tree stage's database
SCAN_SIM_TOP_DB      ?= $(TOP_RESULTS)/4_cts.odb
SCAN_SIM_TOP_NETLIST ?= $(or $(wildcard $(TOP_BUILD)/$(TOP_TOP).v),$(SCAN_SIM_BUILD)/top/$(TOP_TOP).v)

# =============================================================================
# Cell models
# =============================================================================
# The kit models the RVT cells only. The LVT and SLVT cells of the netlists
# have the same function, so renamed copies stand in for them. dff.v is left
# out because it defines the DFFHQN cells a second time.
SCAN_SIM_CELL_DIR    := $(ASAP7_DIR)/verilog/stdcell
SCAN_SIM_CELL_FILES  := $(wildcard $(SCAN_SIM_CELL_DIR)/asap7sc7p5t_*.v) $(SCAN_SIM_CELL_DIR)/empty.v
SCAN_SIM_CELL_LIST   := $(SCAN_SIM_BUILD)/cells/models.f

$(SCAN_SIM_CELL_LIST): $(SCAN_SIM_CELL_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)
	for file in $^; do \
	  for flavour in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file > $(@D)/$$(basename $$file .v)_$$flavour.v; \
	  done; \
	done
	ls $(@D)/*.v > $@

# =============================================================================
# Top netlist
# =============================================================================
$(SCAN_SIM_BUILD)/top/$(TOP_TOP).v: $(SCAN_SIM_TOP_DB)
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/write_verilog.tcl
	$(LAYPNR) -exit $(@D)/write_verilog.tcl > $(@D)/write_verilog.log 2>&1 \
	  || (tail -5 $(@D)/write_verilog.log; exit 1)

# =============================================================================
# Runs
# =============================================================================
# $(call scan_sim_plan,RUN,LEVEL,NETLIST,CSV,ORDER)
scan_sim_plan = python3 scripts/scan_sim.py plan --level $(2) --out $(1) \
  --netlist $(3) --description $(4) --order $(5) \
  --seed $(SCAN_SIM_SEED) --margin $(SCAN_SIM_MARGIN)

# $(call scan_sim_run,RUN,BENCH,SOURCES)
scan_sim_run = \
  { echo "+incdir+$(1)"; cat $(SCAN_SIM_CELL_LIST); printf '%s\n' $(3) sim/scan/$(2).sv; } > $(1)/files.f; \
  start=$$(date +%s); \
  timeout $(SCAN_SIM_TIMEOUT) $(POPPY) sim -f $(1)/files.f --top $(2) --seed $(SCAN_SIM_SEED) \
    -nospecify --threads $(SCAN_SIM_THREADS) > $(1)/sim.log 2>&1 \
    || { status=$$?; tail -20 $(1)/sim.log; echo "scan_sim: the simulation ended with status $$status"; exit 1; }; \
  echo "scan_sim: simulation took $$(( $$(date +%s) - start )) s"

.PHONY: scan-sim-tile scan-sim-top scan-sim-bad

scan-sim-tile: $(SCAN_SIM_CELL_LIST)
	$(call scan_sim_plan,$(SCAN_SIM_BUILD)/tile,tile,$(SCAN_SIM_TILE_NETLIST),$(SCAN_SIM_TILE_CSV),$(SCAN_SIM_TILE_ORDER)) \
	  --top $(TILE_TOP)
	@$(call scan_sim_run,$(SCAN_SIM_BUILD)/tile,tile_scan_tb,$(SCAN_SIM_TILE_NETLIST))
	python3 scripts/scan_sim.py check --run $(SCAN_SIM_BUILD)/tile

# The top's tile instances share the one tile netlist
scan-sim-top: $(SCAN_SIM_CELL_LIST) $(filter $(SCAN_SIM_BUILD)/%,$(SCAN_SIM_TOP_NETLIST))
	$(call scan_sim_plan,$(SCAN_SIM_BUILD)/top/run,top,$(SCAN_SIM_TOP_NETLIST),$(SCAN_SIM_TOP_CSV),$(SCAN_SIM_TOP_ORDER)) \
	  --top $(TOP_TOP) --tile-top $(TILE_TOP) --tile-netlist $(SCAN_SIM_TILE_NETLIST) --tile-order $(SCAN_SIM_TILE_ORDER)
	@$(call scan_sim_run,$(SCAN_SIM_BUILD)/top/run,top_scan_tb,$(SCAN_SIM_TILE_NETLIST) $(SCAN_SIM_TOP_NETLIST) $(SCAN_SIM_MEMORY))
	python3 scripts/scan_sim.py check --run $(SCAN_SIM_BUILD)/top/run

# The tile with the SI nets of two registers on two chains swapped. It
# passes only when exactly those two chains fail.
scan-sim-bad: $(SCAN_SIM_CELL_LIST)
	python3 scripts/scan_sim.py damage --netlist $(SCAN_SIM_TILE_NETLIST) --order $(SCAN_SIM_TILE_ORDER) \
	  --out $(SCAN_SIM_BUILD)/bad/$(TILE_TOP).v
	$(call scan_sim_plan,$(SCAN_SIM_BUILD)/bad,tile,$(SCAN_SIM_BUILD)/bad/$(TILE_TOP).v,$(SCAN_SIM_TILE_CSV),$(SCAN_SIM_TILE_ORDER)) \
	  --top $(TILE_TOP)
	@$(call scan_sim_run,$(SCAN_SIM_BUILD)/bad,tile_scan_tb,$(SCAN_SIM_BUILD)/bad/$(TILE_TOP).v)
	python3 scripts/scan_sim.py check --run $(SCAN_SIM_BUILD)/bad --expect-fail $$(cat $(SCAN_SIM_BUILD)/bad/damaged_chains.txt)

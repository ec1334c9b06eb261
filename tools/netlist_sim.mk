# =============================================================================
# netlist_sim.mk : netlist simulations of the top in Poppy
# =============================================================================

POPPY ?= poppy

NETLIST_SIM_BUILD   := build/netlist_sim
NETLIST_SIM_THREADS ?= 3
NETLIST_SIM_SEED    ?= 1
NETLIST_SIM_TIMEOUT ?= 900

# Final netlists by default. Until the top is routed, name the netlist of
# its clock-tree stage, which laypnr writes on demand:
#   make bist-sim NETLIST_SIM_TOP_NETLIST=build/netlist_sim/cts/keygen_top.v
NETLIST_SIM_TOP_NETLIST  ?= $(TOP_BUILD)/$(TOP_TOP).v
NETLIST_SIM_TILE_NETLIST ?= $(TILE_BUILD)/$(TILE_TOP).v
NETLIST_SIM_CTS_NETLIST  := $(NETLIST_SIM_BUILD)/cts/$(TOP_TOP).v

NETLIST_SIM_SRAM_MODEL := sim/fakeram7_64x256.sv

BIST_FAULT_TILE ?= 5
BIST_FAULTS     ?= stuck1 coupling

# =============================================================================
# Cell models
# =============================================================================
# The kit models only the RVT cells. The LVT and SLVT copies are the same
# models under their own names, without the primitives, which the RVT files
# already define.
NETLIST_SIM_KIT_CELLS := $(addprefix $(ASAP7_DIR)/verilog/stdcell/, \
                           asap7sc7p5t_AO_RVT_TT_201020.v     \
                           asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                           asap7sc7p5t_OA_RVT_TT_201020.v     \
                           asap7sc7p5t_SEQ_RVT_TT_220101.v    \
                           asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                           empty.v)
NETLIST_SIM_VT_CELLS  := $(addprefix $(NETLIST_SIM_BUILD)/cells/,asap7sc7p5t_L.v asap7sc7p5t_SL.v)
NETLIST_SIM_CELLS     := $(NETLIST_SIM_KIT_CELLS) $(NETLIST_SIM_VT_CELLS)

$(NETLIST_SIM_BUILD)/cells/asap7sc7p5t_%.v: $(NETLIST_SIM_KIT_CELLS)
	@mkdir -p $(@D)
	for file in $(NETLIST_SIM_KIT_CELLS); do sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $$file; done \
	  | awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' > $@.tmp
	mv $@.tmp $@

# =============================================================================
# Top netlist of the clock-tree stage
# =============================================================================
.PHONY: netlist-sim-cts
netlist-sim-cts: $(NETLIST_SIM_CTS_NETLIST)

$(NETLIST_SIM_CTS_NETLIST): $(TOP_RESULTS)/4_cts.odb
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@.tmp) > $(@D)/write_netlist.tcl
	$(LAYPNR) -exit $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || (tail -5 $(@D)/write_netlist.log; exit 1)
	mv $@.tmp $@

# =============================================================================
# Simulation runs
# =============================================================================
# $(call netlist_sim,RUN,HARNESS TOP,SRAM MODEL,HARNESS FILES,PLUSARGS)
# A missing netlist, a compile failure, a crash or the wall-clock timeout all
# end the run with a non-zero status, and the status is that of the run.
netlist_sim = \
  for file in $(NETLIST_SIM_TOP_NETLIST) $(NETLIST_SIM_TILE_NETLIST) $(NETLIST_SIM_CELLS); do \
    test -s $$file || { echo "$(1): missing $$file"; exit 1; }; \
  done; \
  rm -rf $(NETLIST_SIM_BUILD)/$(1) && mkdir -p $(NETLIST_SIM_BUILD)/$(1) && \
  printf '%s\n' $(abspath $(NETLIST_SIM_CELLS) $(NETLIST_SIM_TILE_NETLIST) $(NETLIST_SIM_TOP_NETLIST) $(3) $(4)) \
    > $(NETLIST_SIM_BUILD)/$(1)/files.f && \
  start=$$(date +%s); \
  timeout $(NETLIST_SIM_TIMEOUT) $(POPPY) sim -f $(NETLIST_SIM_BUILD)/$(1)/files.f --top $(2) \
    --seed $(NETLIST_SIM_SEED) -nospecify \
    --threads $(NETLIST_SIM_THREADS) --build-threads $(NETLIST_SIM_THREADS) $(5) \
    > $(NETLIST_SIM_BUILD)/$(1)/sim.log 2>&1; \
  status=$$?; \
  echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s on $(NETLIST_SIM_TOP_NETLIST)" \
    | tee $(NETLIST_SIM_BUILD)/$(1)/status.txt

netlist_sim_depends = $(NETLIST_SIM_VT_CELLS) $(filter $(NETLIST_SIM_CTS_NETLIST),$(NETLIST_SIM_TOP_NETLIST))

# =============================================================================
# Memory BIST
# =============================================================================
BIST_HARNESS     := sim/bist/bist_tb.sv
BIST_FAULT_MODEL := sim/bist/fakeram7_64x256_fault.sv

.PHONY: bist-sim bist-sim-fault
bist-sim: $(netlist_sim_depends) $(BIST_HARNESS) $(NETLIST_SIM_SRAM_MODEL)
	@$(call netlist_sim,bist,bist_tb,$(NETLIST_SIM_SRAM_MODEL),$(BIST_HARNESS),+expect_fail=00); \
	grep -iE "bist_tb:|error|fatal" $(NETLIST_SIM_BUILD)/bist/sim.log | head -40; \
	exit $$status

# Each fault sits in the SRAM of one tile, and the run passes only when that
# SRAM alone reports FAIL.
bist-sim-fault: $(netlist_sim_depends) $(BIST_HARNESS) $(BIST_FAULT_MODEL)
	@for fault in $(BIST_FAULTS); do \
	  $(call netlist_sim,bist_$$fault,bist_tb,$(BIST_FAULT_MODEL),$(BIST_HARNESS), \
	    +sram_fault=$$fault +sram_fault_instance='g_tile[$(BIST_FAULT_TILE)].u_memory' \
	    +expect_fail=$$(printf '%02x' $$((1 << $(BIST_FAULT_TILE))))); \
	  grep -iE "fault|bist_tb:|error|fatal" $(NETLIST_SIM_BUILD)/bist_$$fault/sim.log | head -40; \
	  test $$status -eq 0 || exit $$status; \
	done

# =============================================================================
# Unknown outputs after reset
# =============================================================================
XCHECK_HARNESS    := sim/xcheck/xcheck_tb.sv
XCHECK_BAD_RESETS ?= rst_n axi_rst_n

# Report lines of a run, less the sample-by-sample ones
xcheck_summary = grep -iE "xcheck_tb|error|fatal" $(NETLIST_SIM_BUILD)/$(1)/sim.log \
  | grep -v "^xcheck_tb: at " | tail -40

.PHONY: xcheck-sim xcheck-sim-bad
xcheck-sim: $(netlist_sim_depends) $(XCHECK_HARNESS) $(NETLIST_SIM_SRAM_MODEL)
	@$(call netlist_sim,xcheck,xcheck_tb,$(NETLIST_SIM_SRAM_MODEL),$(XCHECK_HARNESS),); \
	$(call xcheck_summary,xcheck); \
	exit $$status

# The same check with one reset never asserted must fail on unknown outputs,
# once for each reset named. Each run passes only when it ends in the check's
# own failure. The test reset is left out of the list: in func it reaches no
# output, and a run without it passes.
xcheck-sim-bad: $(netlist_sim_depends) $(XCHECK_HARNESS) $(NETLIST_SIM_SRAM_MODEL)
	@for reset in $(XCHECK_BAD_RESETS); do \
	  $(call netlist_sim,xcheck_no_$$reset,xcheck_tb,$(NETLIST_SIM_SRAM_MODEL),$(XCHECK_HARNESS), \
	    +skip_reset=$$reset); \
	  $(call xcheck_summary,xcheck_no_$$reset); \
	  if [ $$status -eq 1 ] \
	     && grep -q "xcheck_tb: unknown outputs seen" $(NETLIST_SIM_BUILD)/xcheck_no_$$reset/sim.log; then \
	    echo "xcheck-sim-bad: without $$reset the check failed on unknown outputs, as it should"; \
	  else \
	    echo "xcheck-sim-bad: without $$reset the check did not fail on unknown outputs (exit $$status)"; \
	    exit 1; \
	  fi; \
	done

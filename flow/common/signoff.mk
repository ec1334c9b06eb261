# =============================================================================
# signoff.mk : full rebuild, sign-off of both levels and own checks
# =============================================================================

SIGNOFF_OUT        := build/signoff
SIGNOFF_CHECKS_DIR := $(SIGNOFF_OUT)/checks
SIGNOFF_LEVELS     := $(TILE_TOP) $(TOP_TOP)

# --record for a recorded run, which renews runs/signoff.csv
SIGNOFF_RECORD ?=

# Stages in build order. The bump feed points are written again from the
# new die before the top's sign-off reads them, since no stage asks for
# them.
SIGNOFF_STAGES := synth-tile floorplan-tile place-tile cts-tile route-tile final-tile \
                  tile-views-top synth-top floorplan-top bumps-top place-top cts-top \
                  route-top eco-top final-top

# Own checks as KEY=TARGET, with KEY as a row of signoff/pending names it
SIGNOFF_CHECKS := scan-sim/tile=scan-sim-tile                 \
                  scan-sim/top=scan-sim-top                   \
                  bist-sim/top=bist-sim                       \
                  xcheck-sim/top=xcheck-sim                   \
                  flat-timing/top=flat-timing                 \
                  figures/tile=figures-tile                   \
                  figures/top=figures-top                     \
                  floorplan/top=check-floorplan-top           \
                  chains/tile=check-chains-tile               \
                  chains/top=check-chains-top                 \
                  scan-description/top=check-scan-description \
                  grid-ir/top=grid-ir-top                     \
                  grid-ir-shift/top=grid-ir-shift-top         \
                  final-ir/top=final-ir-top                   \
                  final-ir-shift/top=final-ir-shift-top

# Instance power of the top in the shift workload, for final-ir-shift-top.
# Each tile counts with its own run, which must stand beside it.
.PHONY: top-power-shift
top-power-shift:
	rm -rf $(SIGNOFF_OUT)/$(TOP_TOP).power_shift
	-signoff run signoff/$(TOP_TOP).toml --only power -D power_run=test=shift -D power_mode=shift \
	  -j $(THREADS) --out $(SIGNOFF_OUT)/$(TOP_TOP).power_shift > $(SIGNOFF_OUT)/$(TOP_TOP).power_shift.log 2>&1
	@tail -1 $(SIGNOFF_OUT)/$(TOP_TOP).power_shift.log

signoff_key    = $(word 1,$(subst =, ,$(1)))
signoff_target = $(word 2,$(subst =, ,$(1)))

# =============================================================================
# Steps
# =============================================================================
# The sign-off's exit status is ignored, and its verdict is read from the
# last line of its log.
define signoff_level
-signoff run signoff/$(1).toml -j $(THREADS) --out $(SIGNOFF_OUT)/$(1) $(SIGNOFF_RECORD) \
  > $(SIGNOFF_OUT)/$(1).log 2>&1

endef

# A failed check does not stop the next one, and its status is kept beside
# its log.
define signoff_check
$(MAKE) --no-print-directory $(1) > $(SIGNOFF_CHECKS_DIR)/$(1).log 2>&1; \
  echo $$? > $(SIGNOFF_CHECKS_DIR)/$(1).status

endef

# =============================================================================
# Sign-off
# =============================================================================
# The stages run one at a time in the order above, and the first failure
# stops the build, whatever -j or -k make was given.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory -j1 -S $(SIGNOFF_STAGES)
	rm -rf $(SIGNOFF_CHECKS_DIR) $(addprefix $(SIGNOFF_OUT)/,$(addsuffix .log,$(SIGNOFF_LEVELS)))
	mkdir -p $(SIGNOFF_CHECKS_DIR)
	$(foreach level,$(SIGNOFF_LEVELS),$(call signoff_level,$(level)))
	$(foreach check,$(SIGNOFF_CHECKS),$(call signoff_check,$(call signoff_target,$(check))))
	python3 scripts/signoff_summary.py signoff/pending \
	  $(foreach level,$(SIGNOFF_LEVELS),verdict:$(level):$(SIGNOFF_OUT)/$(level).log) \
	  $(foreach check,$(SIGNOFF_CHECKS), \
	    check:$(call signoff_key,$(check)):$(SIGNOFF_CHECKS_DIR)/$(call signoff_target,$(check)).log)

# =============================================================================
# Summary on made-up inputs
# =============================================================================
# Each case starts from a set that passes, with one tile verdict PASS, one
# top verdict OPEN, one own check passed and one failed but listed, and
# damages one entry. It passes only when the summary exits with 1 and
# prints FAIL on the damaged entry's line.
SIGNOFF_BAD := build/signoff_summary_bad

SIGNOFF_BAD_CASES := verdict-fail verdict-partial verdict-error verdict-not-last verdict-missing \
                     check-unlisted check-no-status check-bad-status check-no-log row-removed

signoff_bad_entry_verdict-fail     := tile
signoff_bad_damage_verdict-fail    := printf 'SIGNOFF FAIL tile: 26 passed; failed: slack\n' > tile.log
signoff_bad_entry_verdict-partial  := tile
signoff_bad_damage_verdict-partial := printf 'SIGNOFF PARTIAL tile: 4 passed\n' > tile.log
signoff_bad_entry_verdict-error    := top
signoff_bad_damage_verdict-error   := printf 'SIGNOFF ERROR top: unknown key\n' > top.log
signoff_bad_entry_verdict-not-last := tile
signoff_bad_damage_verdict-not-last := printf 'SIGNOFF PASS tile: 27 passed\nTraceback (most recent call last):\n' > tile.log
signoff_bad_entry_verdict-missing  := top
signoff_bad_damage_verdict-missing := rm top.log
signoff_bad_entry_check-unlisted   := figures/top
signoff_bad_damage_check-unlisted  := echo 1 > figures.status
signoff_bad_entry_check-no-status  := figures/top
signoff_bad_damage_check-no-status := rm figures.status
signoff_bad_entry_check-bad-status := figures/top
signoff_bad_damage_check-bad-status := echo killed > figures.status
signoff_bad_entry_check-no-log     := figures/top
signoff_bad_damage_check-no-log    := rm figures.log
signoff_bad_entry_row-removed      := timing/top
signoff_bad_damage_row-removed     := echo 'scan/tiles-6/balance  another row' > pending

signoff_bad_set = rm -rf $(1) && mkdir -p $(1) && cd $(1) && \
  printf 'SIGNOFF PASS tile: 27 passed\n' > tile.log && \
  printf 'SIGNOFF OPEN top (not signed off): 19 passed; open: equiv\n' > top.log && \
  echo passed > figures.log && echo 0 > figures.status && \
  echo failed > timing.log && echo 1 > timing.status && \
  echo 'timing/top  a listed miss' > pending

signoff_bad_summary = python3 $(CURDIR)/scripts/signoff_summary.py pending \
  verdict:tile:tile.log verdict:top:top.log check:figures/top:figures.log check:timing/top:timing.log

define signoff_bad_case
@$(call signoff_bad_set,$(SIGNOFF_BAD)/$(1)) && $(signoff_bad_damage_$(1)) && \
  { $(signoff_bad_summary) > summary.txt; status=$$?; cat summary.txt; \
    if [ $$status -eq 1 ] && grep -qE '^$(signoff_bad_entry_$(1)) +FAIL ' summary.txt; then \
      echo "signoff-summary-bad: $(1): failed on $(signoff_bad_entry_$(1)) as it must"; \
    else \
      echo "signoff-summary-bad: $(1): no FAIL on $(signoff_bad_entry_$(1)) (exit $$status)"; exit 1; \
    fi; }

endef

.PHONY: signoff-summary-bad
signoff-summary-bad:
	@$(call signoff_bad_set,$(SIGNOFF_BAD)/undamaged) && $(signoff_bad_summary) \
	  || { echo "signoff-summary-bad: the undamaged set failed, so no case proves anything"; exit 1; }
	$(foreach case,$(SIGNOFF_BAD_CASES),$(call signoff_bad_case,$(case)))

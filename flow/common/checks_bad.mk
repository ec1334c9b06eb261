# =============================================================================
# checks_bad.mk : the project's checks run on damaged layouts
# =============================================================================
# Included by the Makefile. Each case copies a real layout, or the
# constraints that time it, into build/checks_bad/, damages one figure and
# runs the check that holds it.
# A case passes only when that check exits with a failure and prints FAIL
# on the figure's own line, so a check that stops on a missing or unreadable
# input fails the case. The layouts are read as they stand and none is built
# here; each copy is written again on every run.

CHECKS_BAD_DIR := build/checks_bad

# Real inputs
# The top's cases take the routed tile, the one that the top's views describe.
CHECKS_BAD_TILE_DEF  = $(TILE_BUILD)/$(TILE_TOP).def
CHECKS_BAD_TOP_DEF   = $(TOP_BUILD)/$(TOP_TOP).place.def
CHECKS_BAD_TOP_SCAN  = $(TOP_SCAN_REPORT)
CHECKS_BAD_TOP_ORDER = $(TOP_BUILD)/reports/scan_$(TOP_TOP)_order.csv

CHECKS_BAD_TILE_LEFS = $(ASAP7_TECH_LEF) $(call asap7_lefs,$(TILE_VT) $(TILE_NAMED_VT))
CHECKS_BAD_SRAM_LEF  = $(ASAP7_LEF)/fakeram7_64x256.lef

# The flat timing's netlists and parasitics, as FLAT_TIMING_TOP selects them
CHECKS_BAD_FLAT_INPUTS = $(FLAT_TIMING_TOP_NETLIST) $(FLAT_TIMING_TILE_NETLIST) \
                         $(FLAT_TIMING_TOP_SPEF_SLOW) $(FLAT_TIMING_TOP_SPEF_FAST) \
                         $(FLAT_TIMING_TILE_SPEF_SLOW) $(FLAT_TIMING_TILE_SPEF_FAST)

# The limits of figures-tile
CHECKS_BAD_TILE_FIGURES = python3 scripts/cell_figures.py $(addprefix --lef ,$(CHECKS_BAD_TILE_LEFS)) \
                          --max-slvt-pct 28 --max-hold-pct 7 --utilization-pct 62 80

# $(call checks_bad_inputs,CASE,FILES)
checks_bad_inputs = for file in $(2); do \
  [ -f $$file ] || { echo "checks-bad: $(1): input missing: $$file"; exit 1; }; done

# $(call checks_bad_expect,CASE,LOG,PATTERN), right after the check it judges
checks_bad_expect = status=$$?; cat $(2); \
  if [ $$status -ne 0 ] && line=$$(grep -m1 -E '$(3)' $(2)); then \
    echo "checks-bad: $(1): failed as it must: $$line"; \
  else \
    echo "checks-bad: $(1): no FAIL on the figure's line (exit $$status)"; exit 1; \
  fi

# =============================================================================
# Damage
# =============================================================================
# Each block runs as python3 -c, from the project's folder, with the
# source and the copy first among its arguments.

# SLVT share: LVT masters renamed to their SLVT twins up to the aimed share
define CHECKS_BAD_SLVT
import math, re, sys
sys.path.insert(0, "scripts")
from cell_figures import PHYSICAL, read_def
source, copy, aim = sys.argv[1], sys.argv[2], float(sys.argv[3])
_, _, components = read_def(source)
logic = [master for _, master in components if not PHYSICAL.match(master)]
slvt = sum(master.endswith("_ASAP7_75t_SL") for master in logic)
left = [math.floor(aim / 100 * len(logic)) + 1 - slvt]

def rename(match):
    if left[0] <= 0 or PHYSICAL.match(match.group(2)):
        return match.group(0)
    left[0] -= 1
    return match.group(1) + match.group(2) + "_ASAP7_75t_SL "

text = open(source).read()
start, end = text.index("\nCOMPONENTS "), text.index("\nEND COMPONENTS")
body = re.sub(r"(?m)^(\s*- \S+ )(\S+)_ASAP7_75t_L ", rename, text[start:end])
assert left[0] <= 0, "too few LVT cells to rename"
open(copy, "w").write(text[:start] + body + text[end:])
print(f"checks-bad: slvt: {math.floor(aim / 100 * len(logic)) + 1 - slvt} LVT cells made SLVT, "
      f"{slvt} were, of {len(logic)}")
endef

# Hold-buffer area: other buffers renamed with the hold prefix, in the
# components and the nets, up to the aimed share of cell area
define CHECKS_BAD_HOLD
import re, sys
sys.path.insert(0, "scripts")
from cell_figures import PHYSICAL, read_def, read_lef
source, copy, aim, lefs = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4:]
sizes, _, _ = read_lef(lefs)
_, _, components = read_def(source)
logic = [(name, master) for name, master in components if not PHYSICAL.match(master)]
area = {name: sizes[master][0] * sizes[master][1] for name, master in logic}
cell_area = sum(area.values())
hold_area = sum(area[name] for name, _ in logic if name.startswith("hold"))
renamed = {}
for name, master in logic:
    if hold_area > aim / 100 * cell_area:
        break
    if master.startswith("BUF") and not name.startswith("hold"):
        renamed[name] = "hold_" + name
        hold_area += area[name]
assert hold_area > aim / 100 * cell_area, "too few buffers to rename"

def rename(match):
    return match.group(1) + renamed.get(match.group(2), match.group(2)) + " "

text = open(source).read()
text = re.sub(r"(?m)(^\s*- |\( )(\S+) ", rename, text)
open(copy, "w").write(text)
print(f"checks-bad: hold: {len(renamed)} buffers renamed, hold buffers "
      f"{100 * hold_area / cell_area:.2f}% of {cell_area:.1f} um2")
endef

# Utilization: the die twice as wide, with its rows running across it
define CHECKS_BAD_UTILIZATION
import re, sys
source, copy = sys.argv[1], sys.argv[2]
text = open(source).read()

def widen(match):
    x0, y0, x1, y1 = map(int, match.groups())
    return f"DIEAREA ( {x0} {y0} ) ( {x0 + 2 * (x1 - x0)} {y1} ) ;"

text, dies = re.subn(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", widen, text, count=1)
text, rows = re.subn(r"(?m)^(ROW \S+ \S+ \S+ \S+ \S+ DO )(\d+)",
                     lambda match: match.group(1) + str(2 * int(match.group(2))), text)
assert dies == 1 and rows > 0, "no die area or rows"
open(copy, "w").write(text)
print(f"checks-bad: utilization: die and {rows} rows made twice as wide")
endef

# Channel width: the SRAM of tile 0 moved north, away from the macro below
# it in its column, to leave the aimed channel between them
define CHECKS_BAD_CHANNEL
import re, sys
source, copy, lef, aim = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
height = float(re.search(r"MACRO fakeram7_64x256\b.*?SIZE \S+ BY (\S+)", open(lef).read(), re.S).group(1))
text = open(source).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
place = r"(?m)^(\s*- (g_tile\\\[(\d+)\\\]\.u_memory\.u_sram\.u_macro) fakeram7_64x256 .*?\( )(-?\d+) (-?\d+)"
srams = {int(match.group(3)): (int(match.group(4)), int(match.group(5))) for match in re.finditer(place, text)}
x, y = srams[0]
below = max(other_y for other_x, other_y in srams.values() if other_x == x and other_y < y)
moved = below + round((height + aim) * scale)
assert moved > y, "the channel is already wider"

def move(match):
    if match.group(3) != "0":
        return match.group(0)
    return f"{match.group(1)}{match.group(4)} {moved}"

open(copy, "w").write(re.sub(place, move, text))
print(f"checks-bad: channels: SRAM of tile 0 moved north by {(moved - y) / scale:.3f} um, "
      f"{aim:g} um above the SRAM below it")
endef

# Chain balance: a stretch of top registers of chain A1 moved into A0, in
# the nets of the DEF and in the two rows of the scan description. Each
# scan input pin of the three joins is handed to the next net.
define CHECKS_BAD_CHAIN
import csv, re, sys
source, copy, scan_source, scan_copy, order, count = sys.argv[1:6] + [int(sys.argv[6])]
flops = {"A0": [], "A1": []}
for row in csv.DictReader(open(order)):
    if row["chain"] in flops and row["kind"] == "flop":
        flops[row["chain"]].append((int(row["position"]), row["instance"]))
longer, shorter = [[name for _, name in sorted(flops[chain])] for chain in ("A0", "A1")]
assert len(longer) > 12 and len(shorter) > count + 12, "chains too short to splice"
handed = {longer[11]: shorter[11], shorter[11]: shorter[11 + count], shorter[11 + count]: longer[11]}

def hand(match):
    return f"( {handed.get(match.group(1), match.group(1))} SI )"

text = open(source).read()
assert all(text.count(f"( {name} SI )") == 1 for name in handed), "scan inputs of the joins not found"
open(copy, "w").write(re.sub(r"\( (\S+) SI \)", hand, text))

with open(scan_source) as stream:
    reader = csv.DictReader(stream)
    fields, rows = reader.fieldnames, list(reader)
for row in rows:
    change = {"A0": count, "A1": -count}.get(row["chain"], 0)
    for field in ("length", "top_flops"):
        row[field] = str(int(row[field]) + change)
with open(scan_copy, "w", newline="") as stream:
    writer = csv.DictWriter(stream, fields, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
print(f"checks-bad: chains: {count} registers of A1 moved into A0 ahead of its register 11")
endef

# Unconstrained endpoints: the func constraints without the scan_in input
# delay, which leaves the scan input of each chain's first register untimed
define CHECKS_BAD_UNCONSTRAINED
import re, sys
source, copy = sys.argv[1], sys.argv[2]
text = open(source).read()
text, found = re.subn(r"(?m)^set_input_delay 0 -clock test_clk \[get_ports scan_in\*\]\n", "", text)
assert found == 1, "no scan_in input delay in the func constraints"
open(copy, "w").write(text)
print("checks-bad: unconstrained: scan_in input delay taken out of the func constraints")
endef

# =============================================================================
# Cases
# =============================================================================
CHECKS_BAD_CASES := checks-bad-slvt checks-bad-hold checks-bad-utilization \
                    checks-bad-channels checks-bad-chains checks-bad-unconstrained \
                    checks-bad-unclocked checks-bad-flow-slack

.PHONY: checks-bad $(CHECKS_BAD_CASES)
checks-bad: $(CHECKS_BAD_CASES)
	@echo "checks-bad: every check failed on its damaged input"

# SLVT share at 30%
checks-bad-slvt: export CHECKS_BAD_CODE = $(CHECKS_BAD_SLVT)
checks-bad-slvt:
	@mkdir -p $(CHECKS_BAD_DIR) && rm -f $(CHECKS_BAD_DIR)/slvt.*
	@$(call checks_bad_inputs,slvt,$(CHECKS_BAD_TILE_DEF) $(CHECKS_BAD_TILE_LEFS))
	python3 -c "$$CHECKS_BAD_CODE" $(CHECKS_BAD_TILE_DEF) $(CHECKS_BAD_DIR)/slvt.def 30
	$(CHECKS_BAD_TILE_FIGURES) $(CHECKS_BAD_DIR)/slvt.def > $(CHECKS_BAD_DIR)/slvt.log 2>&1; \
	  $(call checks_bad_expect,slvt,$(CHECKS_BAD_DIR)/slvt.log,^FAIL  SLVT share of instances)

# Hold buffers at 8% of cell area
checks-bad-hold: export CHECKS_BAD_CODE = $(CHECKS_BAD_HOLD)
checks-bad-hold:
	@mkdir -p $(CHECKS_BAD_DIR) && rm -f $(CHECKS_BAD_DIR)/hold.*
	@$(call checks_bad_inputs,hold,$(CHECKS_BAD_TILE_DEF) $(CHECKS_BAD_TILE_LEFS))
	python3 -c "$$CHECKS_BAD_CODE" $(CHECKS_BAD_TILE_DEF) $(CHECKS_BAD_DIR)/hold.def 8 $(CHECKS_BAD_TILE_LEFS)
	$(CHECKS_BAD_TILE_FIGURES) $(CHECKS_BAD_DIR)/hold.def > $(CHECKS_BAD_DIR)/hold.log 2>&1; \
	  $(call checks_bad_expect,hold,$(CHECKS_BAD_DIR)/hold.log,^FAIL  hold buffers in cell area)

# Utilization halved
checks-bad-utilization: export CHECKS_BAD_CODE = $(CHECKS_BAD_UTILIZATION)
checks-bad-utilization:
	@mkdir -p $(CHECKS_BAD_DIR) && rm -f $(CHECKS_BAD_DIR)/utilization.*
	@$(call checks_bad_inputs,utilization,$(CHECKS_BAD_TILE_DEF) $(CHECKS_BAD_TILE_LEFS))
	python3 -c "$$CHECKS_BAD_CODE" $(CHECKS_BAD_TILE_DEF) $(CHECKS_BAD_DIR)/utilization.def
	$(CHECKS_BAD_TILE_FIGURES) $(CHECKS_BAD_DIR)/utilization.def > $(CHECKS_BAD_DIR)/utilization.log 2>&1; \
	  $(call checks_bad_expect,utilization,$(CHECKS_BAD_DIR)/utilization.log,^FAIL  utilization)

# Channel of 12.5 um below the SRAM of tile 0
# The failure must name that SRAM, since a channel of the real top may fail
# on its own.
checks-bad-channels: export CHECKS_BAD_CODE = $(CHECKS_BAD_CHANNEL)
checks-bad-channels:
	@mkdir -p $(CHECKS_BAD_DIR) && rm -f $(CHECKS_BAD_DIR)/channels.*
	@$(call checks_bad_inputs,channels,$(CHECKS_BAD_TOP_DEF) $(CHECKS_BAD_TILE_DEF) $(CHECKS_BAD_SRAM_LEF) $(TOP_TILE_LEF))
	python3 -c "$$CHECKS_BAD_CODE" $(CHECKS_BAD_TOP_DEF) $(CHECKS_BAD_DIR)/channels.def $(CHECKS_BAD_SRAM_LEF) 12.5
	python3 scripts/check_floorplan.py \
	  --top-def $(CHECKS_BAD_DIR)/channels.def --top-config flow/top/config.mk \
	  --tile-def $(CHECKS_BAD_TILE_DEF) --tile-config flow/tile/config.mk \
	  --lef $(TOP_TILE_LEF) > $(CHECKS_BAD_DIR)/channels.log 2>&1; \
	  $(call checks_bad_expect,channels,$(CHECKS_BAD_DIR)/channels.log,^FAIL  top: channels at most 12 um .*g_tile\[0\]\.u_memory\.u_sram\.u_macro south)

# Chains A0 and A1 apart by 40 registers
checks-bad-chains: export CHECKS_BAD_CODE = $(CHECKS_BAD_CHAIN)
checks-bad-chains:
	@mkdir -p $(CHECKS_BAD_DIR) && rm -f $(CHECKS_BAD_DIR)/chains.*
	@$(call checks_bad_inputs,chains,$(CHECKS_BAD_TOP_DEF) $(CHECKS_BAD_TOP_SCAN) $(CHECKS_BAD_TOP_ORDER) $(CHECKS_BAD_TILE_DEF) $(TOP_TILE_LEF))
	python3 -c "$$CHECKS_BAD_CODE" $(CHECKS_BAD_TOP_DEF) $(CHECKS_BAD_DIR)/chains.def \
	  $(CHECKS_BAD_TOP_SCAN) $(CHECKS_BAD_DIR)/chains.csv $(CHECKS_BAD_TOP_ORDER) 20
	python3 scripts/check_chains.py $(CHECKS_BAD_DIR)/chains.def --tile-def $(CHECKS_BAD_TILE_DEF) \
	  --tile-lef $(TOP_TILE_LEF) --description $(CHECKS_BAD_DIR)/chains.csv > $(CHECKS_BAD_DIR)/chains.log 2>&1; \
	  $(call checks_bad_expect,chains,$(CHECKS_BAD_DIR)/chains.log,^FAIL  all chains within 5%)

# Flat timing of func with the scan inputs untimed
# The session must finish, so that the failure is the checker's and not an
# unreadable report, and the failure must name a scan input.
# It reads the flow's own extraction of each level, which CI builds, since
# only a whole sign-off run writes the sign-off's.
checks-bad-unconstrained: export CHECKS_BAD_CODE = $(CHECKS_BAD_UNCONSTRAINED)
checks-bad-unconstrained: FLAT_TIMING_SDC_DIR = $(CHECKS_BAD_DIR)/unconstrained
checks-bad-unconstrained: FLAT_TIMING_TOP_SPEF_SLOW  = $(TOP_RESULTS)/6_final.spef
checks-bad-unconstrained: FLAT_TIMING_TOP_SPEF_FAST  = $(TOP_RESULTS)/6_final.spef
checks-bad-unconstrained: FLAT_TIMING_TILE_SPEF_SLOW = $(TILE_RESULTS)/6_final.spef
checks-bad-unconstrained: FLAT_TIMING_TILE_SPEF_FAST = $(TILE_RESULTS)/6_final.spef
checks-bad-unconstrained:
	@rm -rf $(CHECKS_BAD_DIR)/unconstrained && mkdir -p $(CHECKS_BAD_DIR)/unconstrained
	@$(call checks_bad_inputs,unconstrained,constraints/top/func.sdc $(CHECKS_BAD_FLAT_INPUTS))
	python3 -c "$$CHECKS_BAD_CODE" constraints/top/func.sdc $(CHECKS_BAD_DIR)/unconstrained/func.sdc
	@status=0; $(call flat_timing_mode,$(CHECKS_BAD_DIR)/unconstrained,func,$(FLAT_TIMING_TILE_SPEF_SLOW),$(FLAT_TIMING_TILE_SPEF_FAST)) \
	  test $$status -eq 0 || { echo "checks-bad: unconstrained: the session failed, so the case proves nothing"; exit 1; }; \
	  python3 scripts/flat_timing.py $(CHECKS_BAD_DIR)/unconstrained --modes func \
	    --unclocked $(FLAT_TIMING_UNCLOCKED) > $(CHECKS_BAD_DIR)/unconstrained/check.log 2>&1; \
	  $(call checks_bad_expect,unconstrained,$(CHECKS_BAD_DIR)/unconstrained/check.log,^FAIL unconstrained: func slow: [1-9][0-9]* endpoints without a constraint, as .*/SI)

# Flat timing of shift with the list of unclocked endpoints damaged twice:
# its first endpoint taken out, then a constrained flop's pin added. The
# checker must fail on that endpoint each time. The session reads the flow's
# own extraction, as above.
checks-bad-unclocked: FLAT_TIMING_TOP_SPEF_SLOW  = $(TOP_RESULTS)/6_final.spef
checks-bad-unclocked: FLAT_TIMING_TOP_SPEF_FAST  = $(TOP_RESULTS)/6_final.spef
checks-bad-unclocked: FLAT_TIMING_TILE_SPEF_SLOW = $(TILE_RESULTS)/6_final.spef
checks-bad-unclocked: FLAT_TIMING_TILE_SPEF_FAST = $(TILE_RESULTS)/6_final.spef
checks-bad-unclocked:
	@rm -rf $(CHECKS_BAD_DIR)/unclocked && mkdir -p $(CHECKS_BAD_DIR)/unclocked
	@$(call checks_bad_inputs,unclocked,$(FLAT_TIMING_UNCLOCKED) $(CHECKS_BAD_FLAT_INPUTS))
	@status=0; $(call flat_timing_mode,$(CHECKS_BAD_DIR)/unclocked,shift,$(FLAT_TIMING_TILE_SPEF_SLOW),$(FLAT_TIMING_TILE_SPEF_FAST)) \
	  test $$status -eq 0 || { echo "checks-bad: unclocked: the session failed, so the case proves nothing"; exit 1; }
	awk '!/^#/ && NF && !taken { taken = 1; next } { print }' $(FLAT_TIMING_UNCLOCKED) > $(CHECKS_BAD_DIR)/unclocked/short.txt
	python3 scripts/flat_timing.py $(CHECKS_BAD_DIR)/unclocked --modes shift \
	  --unclocked $(CHECKS_BAD_DIR)/unclocked/short.txt > $(CHECKS_BAD_DIR)/unclocked/short.log 2>&1; \
	  $(call checks_bad_expect,unclocked,$(CHECKS_BAD_DIR)/unclocked/short.log,^FAIL unconstrained: shift slow: 1 endpoints without a constraint)
	{ cat $(FLAT_TIMING_UNCLOCKED); echo "shift u_test_controller.u_test_reset.u_sync.data_out\$$_DFF_P_/D a constrained flop"; } \
	  > $(CHECKS_BAD_DIR)/unclocked/long.txt
	python3 scripts/flat_timing.py $(CHECKS_BAD_DIR)/unclocked --modes shift \
	  --unclocked $(CHECKS_BAD_DIR)/unclocked/long.txt > $(CHECKS_BAD_DIR)/unclocked/long.log 2>&1; \
	  $(call checks_bad_expect,unclocked,$(CHECKS_BAD_DIR)/unclocked/long.log,^FAIL unclocked: shift slow: listed endpoint u_test_controller)

# The ECO's last router count at 3 and its functional setup at -5 ps
checks-bad-flow-slack:
	@mkdir -p $(CHECKS_BAD_DIR) && rm -f $(CHECKS_BAD_DIR)/flow_slack.*
	@$(call checks_bad_inputs,flow-slack,$(TOP_BUILD)/eco/eco.log $(TOP_REPORTS)/eco_timing_func.rpt)
	sed -E '/^eco: output/s/router violations [0-9]+/router violations 3/' \
	  $(TOP_BUILD)/eco/eco.log > $(CHECKS_BAD_DIR)/flow_slack.eco.log
	sed -E 's/^worst slack max .*/worst slack max -5.0/' \
	  $(TOP_REPORTS)/eco_timing_func.rpt > $(CHECKS_BAD_DIR)/flow_slack.func.rpt
	python3 scripts/check_flow_slack.py signoff/pending top:eco:$(CHECKS_BAD_DIR)/flow_slack.eco.log \
	  top:eco-func:$(CHECKS_BAD_DIR)/flow_slack.func.rpt > $(CHECKS_BAD_DIR)/flow_slack.log 2>&1; \
	  $(call checks_bad_expect,flow-slack,$(CHECKS_BAD_DIR)/flow_slack.log,^FAIL flow/top/eco/drc 3)
	python3 scripts/check_flow_slack.py signoff/pending \
	  top:eco-func:$(CHECKS_BAD_DIR)/flow_slack.func.rpt > $(CHECKS_BAD_DIR)/flow_slack.setup.log 2>&1; \
	  $(call checks_bad_expect,flow-slack,$(CHECKS_BAD_DIR)/flow_slack.setup.log,^FAIL flow/top/eco-func/setup)

# Drop of the final layout with three times the shift power
# The table comes from the sign-off's power run of the shift workload, so
# the case runs outside CI, after make final-ir-shift-top.
.PHONY: final-ir-bad
final-ir-bad: TOP_IR_POWER_bad = $(CHECKS_BAD_DIR)/final_ir.power.tsv
final-ir-bad:
	@mkdir -p $(CHECKS_BAD_DIR) && rm -f $(CHECKS_BAD_DIR)/final_ir.* $(TOP_BUILD)/ir/final_ir.bad.log
	@$(call checks_bad_inputs,final-ir,$(TOP_IR_POWER_shift) $(TOP_RESULTS)/6_final.odb)
	awk -F '\t' 'BEGIN { OFS = "\t" } NR == 1 { for (i = 1; i <= NF; i++) if ($$i == "total_w") column = i; print; next } \
	  { $$column = $$column * 3; print }' $(TOP_IR_POWER_shift) > $(TOP_IR_POWER_bad)
	$(MAKE) --no-print-directory $(TOP_BUILD)/ir/final_ir.bad.log TOP_IR_POWER_bad=$(TOP_IR_POWER_bad) \
	  > $(CHECKS_BAD_DIR)/final_ir.log 2>&1; \
	  $(call checks_bad_expect,final-ir,$(CHECKS_BAD_DIR)/final_ir.log,^final_ir: FAIL)

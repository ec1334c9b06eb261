#!/usr/bin/env python3
# =============================================================================
# check_chains.py : scan chain check of a stitched DEF
# =============================================================================

import argparse
import csv
import fnmatch
import glob
import os
import re
import sys

BALANCE_LIMIT = 0.05
INVERTING = ("INV", "CKINV", "NAND", "NOR", "AOI", "OAI", "XNOR")


# =============================================================================
# Readers
# =============================================================================

def read_lef(paths, pins, blocks):
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins.setdefault(macro, {})
                elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    pins[macro][pin] = ["INPUT", "SIGNAL"]
                elif words[0] == "DIRECTION" and pin:
                    pins[macro][pin][0] = words[1]
                elif words[0] == "USE" and pin:
                    pins[macro][pin][1] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None


def def_sections(path):
    sections = {}
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if name is None and words[0] in ("COMPONENTS", "PINS", "NETS"):
                name = words[0]
                sections[name] = []
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name:
                sections[name].append(line)
            elif words[0] == "UNITS":
                sections["UNITS"] = int(words[3])
    return sections


class Design:
    def __init__(self, path, lef_pins, blocks):
        self.path = path
        self.lef = lef_pins
        self.blocks = blocks
        self.master = {}
        self.place = {}
        self.port_dir = {}
        self.port_net = {}
        self.pin_net = {}
        self.net_pins = {}
        self.net_ports = {}
        sections = def_sections(path)
        self.dbu = sections.get("UNITS", 1000)
        for statement in " ".join(sections.get("COMPONENTS", [])).split(";"):
            words = statement.split()
            if len(words) >= 3 and words[0] == "-":
                self.master[words[1]] = words[2]
                if "(" in words:
                    at = words.index("(")
                    self.place[words[1]] = (int(words[at + 1]) / self.dbu, int(words[at + 2]) / self.dbu)
        for statement in " ".join(sections.get("PINS", [])).split(";"):
            words = statement.split()
            if len(words) >= 2 and words[0] == "-":
                port = words[1]
                if "NET" in words:
                    self.port_net[port] = words[words.index("NET") + 1]
                if "DIRECTION" in words:
                    self.port_dir[port] = words[words.index("DIRECTION") + 1]
        for statement in " ".join(sections.get("NETS", [])).split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            net = words[1]
            self.net_pins.setdefault(net, [])
            self.net_ports.setdefault(net, [])
            k = 2
            while k + 2 < len(words) and words[k] == "(":
                inst, pin = words[k + 1], words[k + 2]
                if inst == "PIN":
                    self.net_ports[net].append(pin)
                else:
                    self.net_pins[net].append((inst, pin))
                    self.pin_net[(inst, pin)] = net
                k += 4

    # pin roles
    def direction(self, inst, pin):
        return self.lef.get(self.master[inst], {}).get(pin, ["INPUT", "SIGNAL"])[0]

    def inputs(self, inst):
        return [pin for pin, (io, use) in self.lef.get(self.master[inst], {}).items()
                if io == "INPUT" and use in ("SIGNAL", "CLOCK")]

    def outputs(self, inst):
        return [pin for pin, (io, use) in self.lef.get(self.master[inst], {}).items()
                if io == "OUTPUT" and use in ("SIGNAL", "CLOCK")]

    def kind(self, inst):
        master = self.master[inst]
        if master in self.blocks:
            return "block"
        for prefix, name in (("SDF", "scan"), ("DFF", "flop"), ("DLL", "latch"), ("DHL", "latch"), ("ICG", "gate")):
            if master.startswith(prefix):
                return name
        if len(self.inputs(inst)) == 1 and len(self.outputs(inst)) == 1:
            return "repeater"
        return "logic"

    def inverting(self, inst):
        return self.master[inst].startswith(INVERTING)

    def driver(self, net):
        for port in self.net_ports.get(net, []):
            if self.port_dir.get(port) == "INPUT":
                return ("port", port)
        for inst, pin in self.net_pins.get(net, []):
            if self.direction(inst, pin) == "OUTPUT":
                return ("pin", inst, pin)
        return None

    def loads(self, net):
        found = [("pin", inst, pin) for inst, pin in self.net_pins.get(net, [])
                 if self.direction(inst, pin) == "INPUT"]
        found += [("port", port) for port in self.net_ports.get(net, []) if self.port_dir.get(port) == "OUTPUT"]
        return found

    def output_net(self, inst):
        for pin in self.outputs(inst):
            if (inst, pin) in self.pin_net:
                return self.pin_net[(inst, pin)]
        return None

    # through buffers and inverters: (loads, inversions)
    def far_loads(self, net):
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, flips = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.loads(net):
                if load[0] == "pin" and self.kind(load[1]) == "repeater":
                    out = self.output_net(load[1])
                    if out:
                        queue.append((out, flips + self.inverting(load[1])))
                else:
                    found.append((load, flips))
        return found

    def source(self, net):
        flips = 0
        for _ in range(64):
            found = self.driver(net)
            if found is None or found[0] == "port":
                return found, flips
            inst = found[1]
            if self.kind(inst) != "repeater":
                return found, flips
            flips += self.inverting(inst)
            net = self.pin_net.get((inst, self.inputs(inst)[0]))
        return None, flips

    # head of a clock tree: a port, or the clock mux or divider cell
    def clock_root(self, inst, pin="CLK"):
        net = self.pin_net.get((inst, pin))
        for _ in range(64):
            if net is None:
                return None
            found = self.driver(net)
            if found is None:
                return None
            if found[0] == "port":
                return ("port", found[1])
            cell = found[1]
            if self.kind(cell) == "gate":
                net = self.pin_net.get((cell, "CLK"))
            elif self.kind(cell) == "repeater":
                net = self.pin_net.get((cell, self.inputs(cell)[0]))
            else:
                return ("cell", cell)
        return None

    # Phase of a clock mux: the register behind its shift input and the
    # parity of inversions from that register. Repeaters do not count
    # towards the depth, because after the clock tree the shift clock can
    # reach a mux through a dozen buffers.
    def phase(self, root):
        if root is None or root[0] != "cell":
            return None
        found = set()
        queue = [(self.pin_net.get((root[1], pin)), 0, 0) for pin in self.inputs(root[1])]
        seen = set()
        while queue:
            net, flips, depth = queue.pop()
            if net is None or net in seen or depth > 8:
                continue
            seen.add(net)
            driver = self.driver(net)
            if driver is None or driver[0] == "port":
                continue
            cell = driver[1]
            if self.kind(cell) in ("flop", "scan"):
                found.add((cell, flips % 2))
                continue
            for pin in self.inputs(cell):
                step = 0 if self.kind(cell) == "repeater" else 1
                queue.append((self.pin_net.get((cell, pin)), flips + self.inverting(cell), depth + step))
        return min(found) if len(found) == 1 else None


# =============================================================================
# Checks
# =============================================================================

class Report:
    def __init__(self, prefix):
        self.prefix = prefix
        self.failures = 0

    def result(self, name, ok, detail=""):
        self.failures += 0 if ok else 1
        print(f"{self.prefix}{'PASS' if ok else 'FAIL'}  {name}{'  ' + detail if detail else ''}")

    def info(self, text):
        print(f"{self.prefix}      {text}")


def spread(lengths):
    return (max(lengths) - min(lengths)) / min(lengths) if lengths and min(lengths) > 0 else float("inf")


def chain_step(design, net, problems, where):
    steps = [load for load in design.far_loads(net)
             if (load[0][0] == "port" and load[0][1].startswith("scan_out"))
             or (load[0][0] == "pin" and (
                 (design.kind(load[0][1]) == "scan" and load[0][2] == "SI")
                 or (design.kind(load[0][1]) == "latch" and load[0][2] == "D")
                 or (design.kind(load[0][1]) == "block" and load[0][2].startswith("scan_in"))
                 or (design.kind(load[0][1]) == "logic" and is_channel_gate(design, load[0][1]))))]
    if len(steps) != 1:
        problems.append(f"{where}: {len(steps)} chain loads on net {net}")
        return None
    return steps[0]


def is_channel_gate(design, inst):
    if not design.master[inst].startswith("AND2"):
        return False
    for pin in design.inputs(inst):
        found, _ = design.source(design.pin_net.get((inst, pin), ""))
        if found and found[0] == "port" and found[1] == "test_mode":
            return True
    return False


def trace(design, start_load, label, tile_chains, problems):
    """One chain from a first load of scan_in. Returns a dict."""
    chain = {"label": label, "flops": [], "latches": [], "tile": None, "tile_length": 0,
             "end": None, "gate": None, "inversions": 0}
    step = start_load
    seen = set()
    while step is not None:
        (load, flips) = step
        chain["inversions"] += flips
        if load[0] == "port":
            chain["end"] = load[1]
            break
        inst, pin = load[1], load[2]
        if inst in seen:
            problems.append(f"{label}: loop at {inst}")
            break
        seen.add(inst)
        kind = design.kind(inst)
        if kind == "scan":
            chain["flops"].append(inst)
            chain["inversions"] += 1
            net = design.pin_net.get((inst, "QN"))
        elif kind == "latch":
            chain["latches"].append((inst, len(chain["flops"]), chain["tile"] is not None))
            net = design.pin_net.get((inst, "Q"))
        elif kind == "block":
            number = re.search(r"\[(\d+)\]", pin).group(1)
            chain["tile"] = (inst, int(number), len(chain["flops"]))
            length, inversions = tile_chains.get(int(number), (None, 0))
            chain["tile_length"] = length
            chain["inversions"] += inversions
            net = design.pin_net.get((inst, f"scan_out[{number}]"))
        else:
            chain["gate"] = inst
            chain["end"] = channel_port(design, inst, chain, problems, label)
            break
        if net is None:
            problems.append(f"{label}: chain stops at {inst}")
            break
        step = chain_step(design, net, problems, label)
    return chain


def channel_port(design, gate, chain, problems, label):
    """AND gate, AO22 or AOI22 select, channel flop, scan_out port."""
    loads = design.far_loads(design.output_net(gate))
    if len(loads) != 1 or loads[0][0][0] != "pin" or not design.master[loads[0][0][1]].startswith(("AO22", "AOI22")):
        problems.append(f"{label}: {gate} does not feed one AO22 or AOI22 select")
        return None
    select, pin = loads[0][0][1], loads[0][0][2]
    chain["select"] = (select, pin)
    chain["inversions"] += design.inverting(select)
    loads = design.far_loads(design.output_net(select))
    flops = [load for load in loads if load[0][0] == "pin" and design.kind(load[0][1]) == "flop" and load[0][2] == "D"]
    if len(flops) != 1:
        problems.append(f"{label}: {select} does not feed one channel flop")
        return None
    channel = flops[0][0][1]
    chain["channel"] = channel
    chain["inversions"] += flops[0][1] + ("QN" in design.outputs(channel))
    ports = [load for load in design.far_loads(design.output_net(channel)) if load[0][0] == "port"]
    if len(ports) != 1:
        problems.append(f"{label}: channel flop {channel} drives {len(ports)} ports")
        return None
    return ports[0][0][1]


def check_design(design, args, report, tile_chains):
    problems = []
    scan_flops = [inst for inst in design.master if design.kind(inst) == "scan"]
    tiles = [inst for inst in design.master if design.kind(inst) == "block"
             and any(pin.startswith("scan_in") for pin in design.lef[design.master[inst]])]
    level = "top" if tiles else "tile"
    channels = sorted(int(re.search(r"\d+", port).group()) for port in design.port_net if port.startswith("scan_in["))
    report.info(f"{design.path}: {level}, {len(scan_flops)} scan flops, {len(tiles)} tiles, {len(channels)} scan inputs")

    # trace every chain from its scan input
    chains = []
    for c in channels:
        net = design.port_net[f"scan_in[{c}]"]
        starts = [load for load in design.far_loads(net)
                  if load[0][0] == "pin" and (design.kind(load[0][1]) in ("scan", "latch")
                                             or design.kind(load[0][1]) == "block"
                                             or is_channel_gate(design, load[0][1]))]
        if not starts:
            problems.append(f"scan_in[{c}] feeds no chain")
        for k, start in enumerate(starts):
            chain = trace(design, start, f"scan_in[{c}]/{k}", tile_chains, problems)
            chain["channel_index"] = c
            chains.append(chain)

    report.result("chains run from scan_in[c] to scan_out[c]",
                  not problems and all(chain["end"] == f"scan_out[{chain['channel_index']}]" for chain in chains),
                  "; ".join(problems[:5] + [f"{chain['label']} ends at {chain['end']}" for chain in chains
                                            if chain["end"] != f"scan_out[{chain['channel_index']}]"][:5]))

    # each scan flop once
    count = {}
    for chain in chains:
        for inst in chain["flops"]:
            count[inst] = count.get(inst, 0) + 1
    missing = [inst for inst in scan_flops if count.get(inst, 0) == 0]
    double = [inst for inst, n in count.items() if n > 1]
    report.result("every scan flop on exactly one chain", not missing and not double,
                  f"{len(missing)} on none, {len(double)} on several" + (f", e.g. {(missing + double)[0]}" if missing or double else ""))

    # plain registers must be synchronizers, named plain ones, on the test
    # clock or channel flops
    channel_flops = {chain.get("channel") for chain in chains}
    wrong = []
    for inst in design.master:
        if design.kind(inst) != "flop" or inst in channel_flops:
            continue
        root = design.clock_root(inst)
        if any(fnmatch.fnmatchcase(inst, pattern) for pattern in args.sync + args.plain_name):
            continue
        if root and root[0] == "port" and root[1] in args.plain_clock:
            continue
        wrong.append(inst)
    report.result("plain registers are synchronizers, test-clock registers or channel flops", not wrong,
                  f"{len(wrong)} others, e.g. {wrong[0]}" if wrong else "")

    # no synchronizer on a chain
    synchronizers = [inst for chain in chains for inst in chain["flops"]
                     if any(fnmatch.fnmatchcase(inst, pattern) for pattern in args.sync)]
    ends = [chain["flops"][-1] for chain in chains if chain["flops"]]
    report.result("no chain holds or ends on a synchronizer", not synchronizers,
                  f"{synchronizers[0]}" if synchronizers else f"last flops checked: {len(ends)}")

    # lockup latches
    bad = []
    for chain in chains:
        flops = chain["flops"]
        if level == "tile":
            if len(chain["latches"]) != 1 or chain["latches"][0][1] != len(flops):
                bad.append(f"{chain['label']}: no single latch after the last flop")
                continue
        else:
            top_count = chain["tile"][2] if chain["tile"] else len(flops)
            wanted = 1 if top_count > 0 else 0
            at_junction = [latch for latch in chain["latches"] if latch[1] == top_count and not latch[2]]
            if len(at_junction) != wanted or len(chain["latches"]) != wanted:
                bad.append(f"{chain['label']}: {len(chain['latches'])} latches, {wanted} expected at the junction")
                continue
        for latch, position, _ in chain["latches"]:
            if position == 0:
                continue
            if design.clock_root(latch) != design.clock_root(flops[position - 1]):
                bad.append(f"{chain['label']}: {latch} not on the clock of {flops[position - 1]}")
    report.result("lockup latch at each junction, on the launching clock", not bad, "; ".join(bad[:4]))

    # scan enable reaches only scan enables (a captured scan_en drops the design out of shift)
    sinks = design.far_loads(design.port_net.get("scan_en", ""))
    enabled = set()
    stray = []
    for (load, _) in sinks:
        if load[0] == "pin" and design.kind(load[1]) in ("scan", "gate") and load[2] == "SE":
            enabled.add(load[1])
        elif load[0] == "pin" and design.kind(load[1]) == "block" and load[2] == "scan_en":
            pass
        else:
            stray.append(f"{load[1]}/{load[2]}" if load[0] == "pin" else load[1])
    unreached = [inst for inst in scan_flops if inst not in enabled]
    report.result("scan_en drives every scan enable and nothing else", not stray and not unreached,
                  f"{len(stray)} other loads, {len(unreached)} scan flops without it" + (f", e.g. {(stray + unreached)[0]}" if stray or unreached else ""))

    lengths = {}
    if level == "tile":
        for chain in chains:
            lengths[chain["channel_index"]] = (len(chain["flops"]), chain["inversions"] % 2)
        values = [value[0] for value in lengths.values()]
        report.result(f"tile chains within {BALANCE_LIMIT:.0%}", spread(values) <= BALANCE_LIMIT,
                      f"lengths {min(values)} to {max(values)}, spread {spread(values):.2%}" if values else "no chains")
        report_wire(design, chains, report)
        return lengths, chains, report.failures

    # top: phase groups, tile map, channel muxes, balance over every chain
    phases = {}
    bad = []
    for chain in chains:
        members = [design.clock_root(inst) for inst in chain["flops"]]
        members += [design.clock_root(latch) for latch, _, _ in chain["latches"]]
        if chain["tile"]:
            members.append(design.clock_root(chain["tile"][0], "clk"))
        keys = {design.phase(root) for root in members}
        if len(keys) != 1 or None in keys:
            bad.append(f"{chain['label']}: {len(keys)} phases")
            continue
        chain["phase"] = keys.pop()
        phases.setdefault(chain["phase"], []).append(chain)
    report.result("each chain stays in one phase group", not bad and len(phases) <= 2, "; ".join(bad[:4]))

    # group A holds tile 0
    def tile_number(inst):
        return int(re.findall(r"\d+", inst)[-1])
    names = {}
    ordered = sorted(phases, key=lambda key: min([tile_number(c["tile"][0]) for c in phases[key] if c["tile"]] or [99]))
    for letter, key in zip("AB", ordered):
        names[key] = letter
    bad = []
    for chain in chains:
        if "phase" not in chain:
            continue
        chain["group"] = names[chain["phase"]]
        c = chain["channel_index"]
        others = [other for other in chains if other is not chain and other["channel_index"] == c and "phase" in other]
        if any(other["phase"] == chain["phase"] for other in others):
            bad.append(f"scan_in[{c}] feeds two chains of one group")
        if chain["tile"]:
            group_tiles = sorted({tile_number(other["tile"][0]) for other in phases[chain["phase"]] if other["tile"]})
            expected = (group_tiles[c // 5], c % 5) if c // 5 < len(group_tiles) else None
            if (tile_number(chain["tile"][0]), chain["tile"][1]) != expected:
                bad.append(f"{chain['group']}{c} goes to tile {tile_number(chain['tile'][0])} chain {chain['tile'][1]}, expected {expected}")
        select = chain.get("select")
        if select:
            partner = select[1][0] + ("2" if select[1][1] == "1" else "1")
            found, flips = design.source(design.pin_net.get((select[0], partner), ""))
            divider = chain["phase"][0]
            if not found or found[0] != "pin" or found[1] != divider:
                bad.append(f"{chain['group']}{c}: channel select is not the divider {divider}")
            elif (flips + ("QN" in design.outputs(divider))) % 2 == (chain["phase"][1] + ("QN" in design.outputs(divider))) % 2:
                bad.append(f"{chain['group']}{c}: channel selects the chain while its shift clock is high")
    report.result("chain map, one chain per group on each channel, selected in its own phase", not bad, "; ".join(bad[:4]))

    values = []
    for chain in chains:
        if chain["tile_length"] is None:
            values = []
            break
        values.append(len(chain["flops"]) + chain["tile_length"])
    if values:
        report.result(f"all chains within {BALANCE_LIMIT:.0%}, tile chains counted", spread(values) <= BALANCE_LIMIT,
                      f"{len(values)} chains, lengths {min(values)} to {max(values)}, spread {spread(values):.2%}")
    else:
        report.result("all chains within 5%, tile chains counted", False, "tile chain lengths unknown: give --tile-def")
    report_wire(design, chains, report)
    return {}, chains, report.failures


def report_wire(design, chains, report):
    total = 0.0
    for chain in chains:
        points = [design.place[inst] for inst in chain["flops"] if inst in design.place]
        total += sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
    report.info(f"flop-to-flop chain length {total:.0f} um over {sum(len(c['flops']) for c in chains)} flops")


def compare_description(chains, path, report):
    rows = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            rows[row["chain"]] = row
    bad = []
    for chain in chains:
        name = f"{chain.get('group', '')}{chain['channel_index']}" if "group" in chain else str(chain["channel_index"])
        row = rows.get(name)
        if row is None:
            bad.append(f"{name} missing")
        elif int(row["top_flops"]) != len(chain["flops"]) or (chain["flops"] and row["last_flop"] != chain["flops"][-1]):
            bad.append(f"{name} differs")
    report.result("scan description agrees with the layout", not bad, "; ".join(bad[:4]))


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the scan chains of a stitched DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs (default: every LEF of the kit's platform)")
    parser.add_argument("--tile-def", help="stitched DEF of the tile, checked too and traced for tile chain lengths")
    parser.add_argument("--tile-lef", action="append", default=[], help="abstract LEF of the tile")
    parser.add_argument("--description", help="scan description CSV to compare with the layout")
    parser.add_argument("--sync", action="append", default=None, help="synchronizer instance pattern (default *sync*)")
    parser.add_argument("--plain-clock", action="append", default=None, help="clock port of plain registers (default test_clk)")
    parser.add_argument("--plain-name", action="append", default=[], help="instance pattern of other registers kept plain")
    args = parser.parse_args()
    args.sync = args.sync or ["*sync*"]
    args.plain_clock = args.plain_clock or ["test_clk"]

    lefs = args.lef
    if not lefs:
        platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
        lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    for path in lefs + args.tile_lef + [args.def_file] + ([args.tile_def] if args.tile_def else []):
        if not os.path.isfile(path):
            print(f"FAIL  input missing: {path}")
            return 2
    if not lefs:
        print("FAIL  no cell LEF found: give --lef or set PLATFORM_DIR")
        return 2

    pins, blocks = {}, set()
    read_lef(lefs + args.tile_lef, pins, blocks)

    failures = 0
    tile_chains = {}
    if args.tile_def:
        tile = Design(args.tile_def, pins, blocks)
        tile_chains, _, tile_failures = check_design(tile, args, Report("tile: "), {})
        failures += tile_failures

    design = Design(args.def_file, pins, blocks)
    report = Report("")
    _, chains, design_failures = check_design(design, args, report, tile_chains)
    failures += design_failures
    if args.description:
        compare_description(chains, args.description, report)
        failures += report.failures - design_failures

    print(f"{'FAILED' if failures else 'PASSED'}: {failures} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

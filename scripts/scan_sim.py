#!/usr/bin/env python3
# =============================================================================
# scan_sim.py : scan shift simulation of a final netlist
# =============================================================================

import argparse
import csv
import json
import random
import re
import sys
from pathlib import Path

# step:    test clock edges between two shifts of one chain
# channel: edges from the shift that loads a chain's last register to the
#          word that shows it. The tile's end latch passes that value within
#          the same period; the top's channel flop takes it one shift later.
LEVELS = {
    "tile": {"step": 1, "channel": 0, "scope": "u_tile", "groups": {"-": 1}},
    "top":  {"step": 2, "channel": 2, "scope": "u_top",  "groups": {"A": 1, "B": 2}},
}

MIN_COMPARED = 32
SHOW_WRONG   = 5


class ScanError(Exception):
    pass


def fail(message):
    raise ScanError(message)


def plain(name):
    return name.replace("\\", "").strip()


def escaped(name):
    """A netlist name as a Verilog identifier."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


# =============================================================================
# Netlist
# =============================================================================
PORT_RE     = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;", re.M)
INSTANCE_RE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN_RE      = re.compile(r"\.(\w+)\s*\(")
KEYWORDS    = {"input", "output", "inout", "wire", "assign", "module", "reg", "supply0", "supply1"}


def read_netlist(path, top):
    path = Path(path)
    if not path.is_file():
        fail(f"missing netlist {path}")
    text = path.read_text()
    match = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        fail(f"module {top} not found in {path}")
    body = match.group(1)

    ports = {}
    for direction, msb, lsb, name in PORT_RE.findall(body):
        ports[name] = (direction, abs(int(msb) - int(lsb)) + 1 if msb else 1)
    instances = {}
    for cell, name, pins in INSTANCE_RE.findall(body):
        if cell not in KEYWORDS:
            instances[plain(name)] = (cell, set(PIN_RE.findall(pins)))
    return ports, instances


# =============================================================================
# Descriptions
# =============================================================================
def read_csv(path, columns):
    path = Path(path)
    if not path.is_file():
        fail(f"missing scan description {path}")
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        missing = set(columns) - set(reader.fieldnames or [])
        if missing:
            fail(f"{path} lacks the columns {sorted(missing)}")
        rows = list(reader)
    if not rows:
        fail(f"no chains in {path}")
    return rows


CHAIN_COLUMNS = ("chain", "group", "scan_in", "scan_out", "length", "top_flops", "tile",
                 "tile_chain", "tile_flops", "inversions", "first_flop", "last_flop")
ORDER_COLUMNS = ("chain", "position", "kind", "instance", "cell", "clock_or_length")


def port_bit(text, port):
    match = re.fullmatch(re.escape(port) + r"\[(\d+)\]", text.strip())
    if not match:
        fail(f"scan port '{text}' is not a bit of {port}")
    return int(match.group(1))


def chain_table(level, rows):
    groups = LEVELS[level]["groups"]
    chains = []
    for row in rows:
        name = row["chain"].strip()
        group = row["group"].strip()
        if group not in groups:
            fail(f"chain {name}: group '{group}' is not one of {sorted(groups)} at the {level}")
        lane = port_bit(row["scan_in"], "scan_in")
        if port_bit(row["scan_out"], "scan_out") != lane:
            fail(f"chain {name}: {row['scan_in']} and {row['scan_out']} are different channels")
        tile = row["tile"].strip()
        chains.append({
            "chain":       name,
            "group":       group,
            "lane":        lane,
            "length":      int(row["length"]),
            "parity":      int(row["inversions"]) % 2,
            "first":       plain(row["first_flop"]),
            "last":        plain(row["last_flop"]),
            "tile":        plain(tile) if tile not in ("", "-") else None,
            "tile_chain":  row["tile_chain"].strip(),
            "tile_length": int(row["tile_flops"] or 0),
        })
    keys = [(chain["group"], chain["lane"]) for chain in chains]
    if len(set(keys)) != len(keys):
        fail("two chains share a channel in one group")
    return chains


def read_order(path):
    """Elements of each chain in shift order."""
    orders = {}
    for row in read_csv(path, ORDER_COLUMNS):
        orders.setdefault(row["chain"].strip(), []).append(
            (int(row["position"]), row["kind"].strip(), plain(row["instance"]), row["clock_or_length"].strip()))
    for elements in orders.values():
        elements.sort()
    return orders


def registers(chain, order, tile_order, scope):
    """Hierarchical path of every register of a chain, from scan_in on."""
    paths = []
    for _, kind, instance, value in order:
        if kind == "flop":
            paths.append((f"{scope}.{escaped(instance)}", instance))
        elif kind == "tile":
            inner = tile_order.get(chain["tile_chain"]) if tile_order else None
            if inner is None:
                fail(f"chain {chain['chain']}: tile chain {chain['tile_chain']} has no order")
            inner_flops = [name for _, inner_kind, name, _ in inner if inner_kind == "flop"]
            if len(inner_flops) != int(value):
                fail(f"chain {chain['chain']}: tile chain {chain['tile_chain']} has {len(inner_flops)} "
                     f"registers in the tile's order and {value} in the top's")
            paths += [(f"{scope}.{escaped(instance)}.{escaped(name)}", f"{instance}/{name}")
                      for name in inner_flops]
    return paths


def check_chain(chain, paths, instances, tile_instances):
    name = chain["chain"]
    if len(paths) != chain["length"]:
        fail(f"chain {name}: {len(paths)} registers in the order, length {chain['length']} in the chain table")
    for _, label in paths:
        owner, _, inner = label.partition("/")
        cell, pins = (tile_instances if inner else instances).get(inner or owner, (None, set()))
        if cell is None:
            fail(f"chain {name}: register {label} is not in the netlist")
        if "QN" not in pins:
            fail(f"chain {name}: register {label} ({cell}) has no QN pin")
    if chain["tile"] and chain["tile"] not in instances:
        fail(f"chain {name}: tile {chain['tile']} is not in the netlist")


# =============================================================================
# Plan
# =============================================================================
def command_plan(arguments):
    level = arguments.level
    settings = LEVELS[level]
    scope = settings["scope"]

    chains = chain_table(level, read_csv(arguments.description, CHAIN_COLUMNS))
    order = read_order(arguments.order)
    tile_order = read_order(arguments.tile_order) if arguments.tile_order else None
    ports, instances = read_netlist(arguments.netlist, arguments.top)
    tile_instances = {}
    if level == "top":
        if not arguments.tile_netlist or not tile_order:
            fail("the top needs the tile's netlist and order")
        _, tile_instances = read_netlist(arguments.tile_netlist, arguments.tile_top)

    for port in ("scan_in", "scan_out"):
        if port not in ports:
            fail(f"{arguments.top} has no port {port}")
    channels = ports["scan_in"][1]
    if ports["scan_out"][1] != channels:
        fail(f"scan_in has {channels} bits and scan_out {ports['scan_out'][1]}")

    unknown = set(order) - {chain["chain"] for chain in chains}
    if unknown:
        fail(f"chains {sorted(unknown)} of the order are not in the chain table")
    probes = []
    for chain in chains:
        if chain["lane"] >= channels:
            fail(f"chain {chain['chain']} is on channel {chain['lane']}, beyond the {channels} of the netlist")
        if chain["chain"] not in order:
            fail(f"chain {chain['chain']} is not in the order")
        paths = registers(chain, order[chain["chain"]], tile_order, scope)
        check_chain(chain, paths, instances, tile_instances)
        for position, (path, label) in enumerate(paths, 1):
            probes.append((path, chain["chain"], position, label))
        own = [label for _, label in paths if "/" not in label]
        for end, register in (("first", own[:1]), ("last", own[-1:])):
            if chain[end] not in ("", "-") and register != [chain[end]]:
                fail(f"chain {chain['chain']}: the {end} register is {chain[end]} in the chain table "
                     f"and {register} in the order")

    step = settings["step"]
    longest = max(chain["length"] for chain in chains)
    shifts = longest + arguments.margin + settings["channel"] // step
    edges = shifts * step

    generator = random.Random(arguments.seed)
    words = ["".join(str(generator.randint(0, 1)) for _ in range(channels)) for _ in range(edges)]

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("capture.txt", "snapshot.txt", "result.txt"):
        (out / stale).unlink(missing_ok=True)

    (out / "stimulus.mem").write_text("\n".join(words) + "\n")
    (out / "scan_plan.svh").write_text(
        f"localparam int    CHANNELS = {channels};\n"
        f"localparam int    EDGES    = {edges};\n"
        f"localparam string STIMULUS = \"{(out / 'stimulus.mem').absolute()}\";\n"
        f"localparam string CAPTURE  = \"{(out / 'capture.txt').absolute()}\";\n"
        f"localparam string SNAPSHOT = \"{(out / 'snapshot.txt').absolute()}\";\n")
    with (out / "scan_probe.svh").open("w") as handle:
        handle.write("task automatic write_snapshot(int file);\n")
        for path, _, _, _ in probes:
            handle.write(f"  $fwrite(file, \"%b\\n\", {path}.QN);\n")
        handle.write("endtask\n")

    plan = {
        "level":       level,
        "netlist":     str(arguments.netlist),
        "description": str(arguments.description),
        "seed":        arguments.seed,
        "channels":    channels,
        "edges":       edges,
        "step":        step,
        "channel":     settings["channel"],
        "first_edge":  settings["groups"],
        "chains":      chains,
        "probes":      [probe[1:] for probe in probes],
    }
    (out / "plan.json").write_text(json.dumps(plan) + "\n")
    print(f"scan_sim: {level}, {len(chains)} chains of {min(c['length'] for c in chains)} to {longest} "
          f"registers, {channels} channels, {edges} test clock edges, {len(probes)} registers probed, "
          f"seed {arguments.seed}")
    return 0


# =============================================================================
# Streams
# =============================================================================
def read_words(path, width, what):
    """Words of a bench file, bit 0 first, and whether it was finished."""
    path = Path(path)
    if not path.is_file():
        fail(f"missing {path}; the simulation did not write it")
    words = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if line == "end":
            return words, True
        if len(line) != width or set(line) - set("01xzXZ"):
            fail(f"{path}:{number}: '{line}' is not a {width}-bit {what} word")
        words.append(line.lower()[::-1])
    return words, False


def stream(plan, words, group, lane):
    """The bits of one channel at the edges of one group."""
    first = plan["first_edge"][group]
    return "".join(words[edge - 1][lane] for edge in range(first, len(words) + 1, plan["step"]))


def shift_of(plan, length):
    """Shifts from a bit's entry to the word that shows it."""
    return length - 1 + plan["channel"] // plan["step"]


def flipped(bits, parity):
    return bits if not parity else bits.translate(str.maketrans("01", "10"))


def compare_stream(plan, stimulus, capture, chain):
    applied = flipped(stream(plan, stimulus, chain["group"], chain["lane"]), chain["parity"])
    seen = stream(plan, capture, chain["group"], chain["lane"])
    pairs = list(zip(applied, seen[shift_of(plan, chain["length"]):]))
    wrong = [index for index, (want, got) in enumerate(pairs) if want != got]
    unknown = sum(1 for _, got in pairs if got not in "01")
    return len(pairs), wrong, unknown


def matching_source(plan, stimulus, capture, chain):
    """The channel, length and parity whose stream an output shows, if any."""
    seen = stream(plan, capture, chain["group"], chain["lane"])
    lanes = [chain["lane"]] + [lane for lane in range(plan["channels"]) if lane != chain["lane"]]
    for lane in lanes:
        applied = stream(plan, stimulus, chain["group"], lane)
        for length in range(1, len(seen)):
            shift = shift_of(plan, length)
            count = min(len(applied), len(seen) - shift)
            if count < MIN_COMPARED:
                break
            for parity in (0, 1):
                if flipped(applied[:count], parity) == seen[shift:shift + count]:
                    return lane, length, parity
    return None


def compare_snapshot(plan, stimulus, snapshot, chains):
    """Wrong registers of each chain after the last shift.

    The register at position p holds the bit shifted in p - 1 shifts before
    the last, inverted p - 1 times, and its QN shows it inverted p times.
    """
    applied = {(chain["group"], chain["lane"]): stream(plan, stimulus, chain["group"], chain["lane"])
               for chain in chains}
    lanes = {chain["chain"]: (chain["group"], chain["lane"]) for chain in chains}
    wrong = {chain["chain"]: [] for chain in chains}
    for (chain, position, label), seen in zip(plan["probes"], snapshot):
        bits = applied[lanes[chain]]
        want = flipped(bits[len(bits) - position], position % 2)
        if seen != want:
            wrong[chain].append((position, label, want, seen))
    return wrong


def idle_lanes(plan, capture):
    """Channels without a chain in a group must show 0 in its periods."""
    used = {(chain["group"], chain["lane"]) for chain in plan["chains"]}
    problems = []
    for group in plan["first_edge"]:
        for lane in range(plan["channels"]):
            if (group, lane) in used:
                continue
            seen = set(stream(plan, capture, group, lane))
            if seen != {"0"}:
                problems.append(f"channel {lane} has no chain in group {group} and shows {sorted(seen)}")
    return problems


# =============================================================================
# Check
# =============================================================================
def command_check(arguments):
    run = Path(arguments.run)
    if not (run / "plan.json").is_file():
        fail(f"missing {run / 'plan.json'}; the plan step did not run")
    plan = json.loads((run / "plan.json").read_text())
    chains = plan["chains"]

    stimulus, _ = read_words(run / "stimulus.mem", plan["channels"], "stimulus")
    if len(stimulus) != plan["edges"]:
        fail(f"stimulus has {len(stimulus)} words for {plan['edges']} edges")
    capture, finished = read_words(run / "capture.txt", plan["channels"], "scan_out")
    if not finished or len(capture) != plan["edges"]:
        fail(f"the simulation stopped after {len(capture)} of {plan['edges']} edges")
    snapshot, finished = read_words(run / "snapshot.txt", 1, "register")
    if not finished or len(snapshot) != len(plan["probes"]):
        fail(f"the register snapshot holds {len(snapshot)} of {len(plan['probes'])} registers")
    wrong_registers = compare_snapshot(plan, stimulus, snapshot, chains)

    lines = [f"{'chain':<7}{'group':<7}{'channel':>8}{'length':>8}{'parity':>8}{'bits':>7}"
             f"{'wrong':>7}{'unknown':>9}{'wrong registers':>17}  result"]
    failed = []
    for chain in chains:
        compared, wrong, unknown = compare_stream(plan, stimulus, capture, chain)
        misplaced = wrong_registers[chain["chain"]]
        passed = compared >= MIN_COMPARED and not wrong and not misplaced
        lines.append(f"{chain['chain']:<7}{chain['group']:<7}{chain['lane']:>8}{chain['length']:>8}"
                     f"{chain['parity']:>8}{compared:>7}{len(wrong):>7}{unknown:>9}{len(misplaced):>17}  "
                     f"{'PASS' if passed else 'FAIL'}")
        if passed:
            continue
        failed.append(chain["chain"])
        if compared < MIN_COMPARED:
            lines.append(f"  only {compared} bits came out, {MIN_COMPARED} needed")
        if wrong:
            lines.append(f"  first wrong bit: number {wrong[0] + 1} of those shifted in")
            found = matching_source(plan, stimulus, capture, chain)
            if found:
                lane, length, parity = found
                lines.append(f"  scan_out[{chain['lane']}] shows scan_in[{lane}] through {length} registers, "
                             f"parity {parity}")
            else:
                lines.append("  the output matches no channel, length and parity")
        if misplaced and compared >= MIN_COMPARED and not wrong:
            lines.append("  scan_out is right but the registers are not those of the order: "
                         "the description does not belong to this netlist")
        for position, label, want, seen in misplaced[:SHOW_WRONG]:
            lines.append(f"  position {position} {label}: QN {seen}, expected {want}")

    problems = idle_lanes(plan, capture)
    lines += [f"idle channel: {problem}" for problem in problems]

    lines.append(f"{plan['level']}: {len(chains) - len(failed)} of {len(chains)} chains PASS, "
                 f"{len(failed)} FAIL, {len(problems)} idle channel problems; {plan['edges']} test clock "
                 f"edges, {len(snapshot)} registers, seed {plan['seed']}, netlist {plan['netlist']}")
    report = "\n".join(lines) + "\n"
    (run / "result.txt").write_text(report)
    print(report, end="")

    if arguments.expect_fail is None:
        return 1 if failed or problems else 0
    expected = sorted(arguments.expect_fail.split(","))
    if sorted(failed) == expected and not problems:
        print(f"scan_sim: the damaged chains {', '.join(expected)} FAIL, as they must")
        return 0
    print(f"scan_sim: exactly the chains {', '.join(expected)} should FAIL")
    return 1


# =============================================================================
# Damaged netlist
# =============================================================================
def si_span(text, instance):
    """Where the net on the SI pin of an instance is written."""
    match = re.search(r"\s" + re.escape(escaped(instance).strip()) + r"\s+\(", text)
    if not match:
        fail(f"instance {instance} not found in the netlist")
    pin = re.compile(r"\.SI\(([^)]*)\)").search(text, match.end(), text.find(";", match.end()))
    if not pin:
        fail(f"instance {instance} has no SI pin")
    return pin.start(1), pin.end(1)


def command_damage(arguments):
    netlist = Path(arguments.netlist)
    if not netlist.is_file():
        fail(f"missing netlist {netlist}")
    flops = {chain: [name for _, kind, name, _ in elements if kind == "flop"]
             for chain, elements in read_order(arguments.order).items()}
    names = sorted(flops)
    if len(names) < 2:
        fail("swapping SI pins needs two chains")
    first, second = names[0], names[-1]
    first_register = flops[first][len(flops[first]) // 3]
    second_register = flops[second][len(flops[second]) // 2]

    text = netlist.read_text()
    (a_start, a_end), (b_start, b_end) = sorted([si_span(text, first_register), si_span(text, second_register)])
    damaged = text[:a_start] + text[b_start:b_end] + text[a_end:b_start] + text[a_start:a_end] + text[b_end:]

    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(damaged)
    (out.parent / "damaged_chains.txt").write_text(f"{first},{second}\n")
    print(f"scan_sim: swapped the SI nets of {first_register} (chain {first}) and {second_register} "
          f"(chain {second}) into {out}")
    return 0


# =============================================================================
# Command line
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a final netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    plan = commands.add_parser("plan", help="stimulus, bench settings and register probes")
    plan.add_argument("--level", choices=sorted(LEVELS), required=True)
    plan.add_argument("--description", required=True, help="scan_NAME.csv")
    plan.add_argument("--order", required=True, help="scan_NAME_order.csv")
    plan.add_argument("--netlist", required=True)
    plan.add_argument("--top", required=True, help="module of the netlist")
    plan.add_argument("--tile-order", help="the tile's scan_NAME_order.csv, at the top")
    plan.add_argument("--tile-netlist", help="the tile's netlist, at the top")
    plan.add_argument("--tile-top", default="keygen_tile")
    plan.add_argument("--out", required=True)
    plan.add_argument("--seed", type=int, default=1)
    plan.add_argument("--margin", type=int, default=64, help="shifts beyond the longest chain")

    check = commands.add_parser("check", help="compare the bench's output with the plan")
    check.add_argument("--run", required=True)
    check.add_argument("--expect-fail", help="chains that must fail, comma separated")

    damage = commands.add_parser("damage", help="swap the SI nets of two registers on two chains")
    damage.add_argument("--netlist", required=True)
    damage.add_argument("--order", required=True)
    damage.add_argument("--out", required=True)

    arguments = parser.parse_args()
    handler = {"plan": command_plan, "check": command_check, "damage": command_damage}[arguments.command]
    try:
        return handler(arguments)
    except (ScanError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"scan_sim: FAIL: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# scan_description.py : scan chains of the final netlists, as text
# =============================================================================

import argparse
import contextlib
import glob
import hashlib
import io
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_chains import Design, Report, check_design, read_lef  # noqa: E402

CHAINS = 40
GROUP_EDGES = {"A": "1, 3, 5, ...", "B": "2, 4, 6, ..."}
RULE = "# " + "=" * 77
THIN = "# " + "-" * 77


class DescriptionError(Exception):
    pass


# =============================================================================
# Netlist reader
# =============================================================================
TOKEN_RE = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<mark>[()\[\]{}.,;:=\#])
""", re.X | re.S)

DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}


def tokens(path):
    text = Path(path).read_text()
    found = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN_RE.match(text, position)
        if not match:
            fail(path, line, f"cannot read '{text[position:position + 30].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            found.append(("name", value[1:], line))
        elif kind not in ("space", "comment"):
            found.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return found


def fail(path, line, message):
    raise DescriptionError(f"{path}:{line}: {message}")


class Parser:
    def __init__(self, path, module):
        self.path = path
        self.items = tokens(path)
        self.index = 0
        self.module = module

    # token access
    def peek(self, offset=0):
        at = self.index + offset
        return self.items[at] if at < len(self.items) else ("end", "", self.items[-1][2] if self.items else 0)

    def take(self, expected=None, kind=None):
        token = self.peek()
        if (expected is not None and token[1] != expected) or (kind is not None and token[0] != kind):
            want = expected if expected is not None else kind
            fail(self.path, token[2], f"expected {want}, found '{token[1]}'")
        self.index += 1
        return token

    def number(self):
        token = self.take(kind="number")
        if "'" in token[1]:
            fail(self.path, token[2], f"expected an index, found '{token[1]}'")
        return int(token[1])

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    # module of interest, others skipped whole
    def read(self):
        while self.peek()[0] != "end":
            token = self.take("module")
            name = self.take(kind="name")[1]
            if name != self.module:
                while self.peek()[1] != "endmodule":
                    if self.peek()[0] == "end":
                        fail(self.path, token[2], f"module {name} has no endmodule")
                    self.index += 1
                self.take("endmodule")
                continue
            return self.body(token[2])
        fail(self.path, 1, f"module {self.module} not found")

    def body(self, line):
        netlist = {"ports": {}, "buses": {}, "instances": [], "assigns": [], "line": line}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(kind="name")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")

        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.take()
                return netlist
            if token[0] == "end":
                fail(self.path, line, f"module {self.module} has no endmodule")
            if token[1] in DIRECTIONS or token[1] == "wire":
                self.declaration(netlist)
            elif token[1] == "assign":
                self.assign(netlist)
            elif token[0] == "name" and self.peek(1)[0] == "name" and self.peek(2)[1] == "(":
                self.instance(netlist)
            else:
                fail(self.path, token[2], f"cannot parse the statement starting with '{token[1]}'")

    def declaration(self, netlist):
        keyword = self.take()[1]
        bits = self.range()
        while True:
            name = self.take(kind="name")[1]
            if bits:
                netlist["buses"][name] = bits
            if keyword in DIRECTIONS:
                netlist["ports"][name] = (DIRECTIONS[keyword], bits)
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def assign(self, netlist):
        line = self.take("assign")[2]
        left = self.expression(netlist)
        self.take("=")
        right = self.expression(netlist)
        self.take(";")
        if len(left) != len(right):
            fail(self.path, line, f"assign of {len(right)} bits to {len(left)}")
        netlist["assigns"] += [(target, source, line) for target, source in zip(left, right)]

    def instance(self, netlist):
        master = self.take(kind="name")[1]
        name, line = self.take(kind="name")[1:]
        self.take("(")
        pins = []
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(netlist)
            self.take(")")
            pins.append((pin, bits))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        netlist["instances"].append((master, name, pins, line))

    # bits of an expression, most significant first; None for a constant bit
    def expression(self, netlist):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = self.expression(netlist)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(netlist)
            self.take("}")
            return bits
        if token[0] == "number":
            self.take()
            width = token[1].split("'")[0] if "'" in token[1] else None
            if not width:
                fail(self.path, token[2], f"constant '{token[1]}' has no width")
            return [None] * int(width)
        if token[0] != "name":
            fail(self.path, token[2], f"cannot parse a connection starting with '{token[1]}'")
        name = self.take()[1]
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
            return [f"{name}[{bit}]" for bit in span(msb, lsb)]
        if name in netlist["buses"]:
            return [f"{name}[{bit}]" for bit in span(*netlist["buses"][name])]
        return [name]


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


# =============================================================================
# Netlist as a chain-check design
# =============================================================================
class NetlistDesign(Design):
    """The chain check's design, filled from a Verilog netlist."""

    def __init__(self, path, module, lef_pins, blocks, modules):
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
        self.dbu = 1000
        netlist = Parser(path, module).read()

        # port bits
        for port, (direction, bits) in netlist["ports"].items():
            for bit in [f"{port}[{index}]" for index in span(*bits)] if bits else [port]:
                self.port_dir[bit] = direction
                self.port_net[bit] = bit
                self.net_ports.setdefault(bit, []).append(bit)

        # assigns join two nets, and a port's name is kept
        alias = {}

        def find(net):
            while net in alias:
                net = alias[net]
            return net

        for target, source, line in netlist["assigns"]:
            if target is None:
                fail(path, line, "assign to a constant")
            if source is None:
                continue
            target, source = find(target), find(source)
            if target == source:
                continue
            if source in self.port_dir and target not in self.port_dir:
                target, source = source, target
            if source in self.port_dir:
                fail(path, line, f"assign joins the ports {target} and {source}")
            alias[source] = target

        # instances, with bus pins numbered from the pin widths of their cell
        for master, name, pins, line in netlist["instances"]:
            if name in self.master:
                fail(path, line, f"instance {name} appears twice")
            if master not in lef_pins:
                fail(path, line, f"cell {master} of {name} is in no LEF or netlist read")
            self.master[name] = master
            for pin, bits in pins:
                for bit_pin, net in zip(self.pin_bits(master, pin, len(bits), modules, path, line), bits):
                    if net is None:
                        continue
                    net = find(net)
                    self.pin_net[(name, bit_pin)] = net
                    self.net_pins.setdefault(net, []).append((name, bit_pin))
        for net in self.net_ports:
            self.net_pins.setdefault(net, [])

    def pin_bits(self, master, pin, width, modules, path, line):
        known = self.lef[master]
        if pin in known and width == 1:
            return [pin]
        if master in modules and pin in modules[master]:
            bits = modules[master][pin]
            names = [f"{pin}[{index}]" for index in span(*bits)] if bits else [pin]
        else:
            names = [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]
        if len(names) != width or any(name not in known for name in names):
            fail(path, line, f"pin {pin} of {master} does not take {width} bits")
        return names


# =============================================================================
# Chains
# =============================================================================
class Quiet(Report):
    """The chain check's report, kept for the error message."""

    def __init__(self, prefix):
        super().__init__(prefix)
        self.lines = []

    def result(self, name, ok, detail=""):
        self.failures += 0 if ok else 1
        self.lines.append(f"{self.prefix}{'PASS' if ok else 'FAIL'}  {name}{'  ' + detail if detail else ''}")

    def info(self, text):
        pass


def run_check(design, args, prefix, tile_chains):
    report = Quiet(prefix)
    with contextlib.redirect_stdout(io.StringIO()):
        lengths, chains, failures = check_design(design, args, report, tile_chains)
    if failures:
        lines = [line for line in report.lines if "FAIL" in line]
        raise DescriptionError(f"the chain check fails on {design.path}:\n  " + "\n  ".join(lines))
    return lengths, chains


def plain(name):
    return name.replace("\\", "")


def elements(chain, prefix=""):
    """Registers and latches of one level's chain in shift order, with the
    tile's place marked by None."""
    found = [((position, 3), ("flop", prefix + inst)) for position, inst in enumerate(chain["flops"])]
    for latch, position, after_tile in chain["latches"]:
        found.append(((position, 2 if after_tile else 0), ("latch", prefix + latch)))
    if chain.get("tile"):
        found.append(((chain["tile"][2], 1), None))
    return [element for _, element in sorted(found, key=lambda item: item[0])]


def describe(top, tile, top_chains, tile_chains):
    tile_by_number = {chain["channel_index"]: chain for chain in tile_chains}
    described = []
    for chain in top_chains:
        channel = chain["channel_index"]
        name = f"{chain['group']}{channel}"
        if chain["end"] != f"scan_out[{channel}]":
            raise DescriptionError(f"chain {name} ends at {chain['end']}, not scan_out[{channel}]")
        order = []
        tile_name = tile_chain = None
        for element in elements(chain):
            if element is not None:
                order.append((element[0], top.master[element[1]], plain(element[1])))
                continue
            tile_name = plain(chain["tile"][0])
            tile_chain = chain["tile"][1]
            inner = tile_by_number.get(tile_chain)
            if inner is None:
                raise DescriptionError(f"chain {name}: tile chain {tile_chain} was not traced in {tile.path}")
            for kind, inst in elements(inner):
                order.append((kind, tile.master[inst], f"{tile_name}/{plain(inst)}"))
        if chain.get("channel"):
            order.append(("channel", top.master[chain["channel"]], plain(chain["channel"])))
        length = sum(1 for kind, _, _ in order if kind == "flop")
        if length != len(chain["flops"]) + (chain["tile_length"] or 0):
            raise DescriptionError(f"chain {name}: {length} registers in the order against "
                                   f"{len(chain['flops'])} + {chain['tile_length']} traced")
        described.append({
            "name":       name,
            "group":      chain["group"],
            "channel":    channel,
            "length":     length,
            "top":        len(chain["flops"]),
            "tile":       f"{tile_name}/{tile_chain}" if tile_name else "-",
            "inverts":    chain["inversions"] % 2,
            "latches":    [inst for kind, _, inst in order if kind == "latch"],
            "order":      order,
        })
    described.sort(key=lambda chain: (chain["group"], chain["channel"]))
    return described


# =============================================================================
# Output
# =============================================================================
def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]


def write(out, chains, args):
    lengths = [chain["length"] for chain in chains]
    lines = [
        RULE,
        f"# {Path(out).name} : scan chains of the final netlists",
        RULE,
        f"# Generated by {args.script_name} from the netlists below. It must not",
        "# be edited: make scan-description writes it again into build/.",
        "#",
        f"#   top   {args.top_netlist}",
        f"#         sha256 {digest(args.top_netlist)}",
        f"#   tile  {args.tile_netlist}",
        f"#         sha256 {digest(args.tile_netlist)}",
        "#",
        f"# {len(chains)} chains of {min(lengths)} to {max(lengths)} registers, "
        f"{sum(lengths)} registers in all.",
        "# Rising test_clk edges are counted from 1 after test_rst_n is released on a",
        "# falling edge. A chain takes its scan_in bit at each of its edges, and its",
        "# scan_out bit is on the pin in the period after each of them. A bit taken",
        "# at edge e appears on scan_out after edge e + 2 x length, inverted where",
        "# the chain inverts. Registers are numbered from 1 at scan_in. Lockup",
        "# latches and the channel flop are not counted, and a tile's cells are",
        "# named tile/cell.",
        "",
        RULE,
        "# Summary",
        RULE,
    ]
    rows = [("chain", "group", "scan_in", "scan_out", "test_clk edges", "length", "top", "tile chain",
             "inverts", "lockup latches")]
    for chain in chains:
        rows.append((chain["name"], chain["group"], f"scan_in[{chain['channel']}]",
                     f"scan_out[{chain['channel']}]", GROUP_EDGES[chain["group"]], chain["length"],
                     chain["top"], chain["tile"], "yes" if chain["inverts"] else "no",
                     " ".join(chain["latches"]) or "-"))
    lines += table(rows)

    lines += ["", RULE, "# Cell order, scan_in to scan_out", RULE]
    for chain in chains:
        lines += ["", THIN,
                  f"# {chain['name']}  scan_in[{chain['channel']}] to scan_out[{chain['channel']}]  "
                  f"length {chain['length']}",
                  THIN]
        rows = [("position", "kind", "cell", "instance")]
        position = 0
        for kind, cell, inst in chain["order"]:
            if kind == "flop":
                position += 1
            rows.append((position if kind == "flop" else "-", kind, cell, inst))
        lines += table(rows)

    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("\n".join(lines) + "\n")


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description="Write the scan description of the final netlists.")
    parser.add_argument("top_netlist")
    parser.add_argument("tile_netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="keygen_top")
    parser.add_argument("--tile", default="keygen_tile")
    parser.add_argument("--lef", action="append", default=[], help="cell and SRAM LEFs (default: the kit's)")
    parser.add_argument("--chains", type=int, default=CHAINS)
    parser.add_argument("--sync", action="append", default=None)
    parser.add_argument("--plain-clock", action="append", default=None)
    parser.add_argument("--plain-name", action="append", default=[])
    args = parser.parse_args()
    args.sync = args.sync or ["*sync*"]
    args.plain_clock = args.plain_clock or ["test_clk"]
    args.script_name = "scripts/scan_description.py"

    try:
        lefs = args.lef
        if not lefs:
            platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""),
                                                                      "platforms", "asap7")
            lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
        if not lefs:
            raise DescriptionError("no cell LEF found: give --lef or set PLATFORM_DIR")
        for path in lefs + [args.top_netlist, args.tile_netlist]:
            if not os.path.isfile(path):
                raise DescriptionError(f"missing {path}")
        pins, blocks = {}, set()
        read_lef(lefs, pins, blocks)

        # the tile's pins come from its own netlist
        tile_ports = Parser(args.tile_netlist, args.tile).read()["ports"]
        pins[args.tile] = {}
        for port, (direction, bits) in tile_ports.items():
            for bit in [f"{port}[{index}]" for index in span(*bits)] if bits else [port]:
                pins[args.tile][bit] = [direction, "CLOCK" if port == "clk" else "SIGNAL"]
        blocks.add(args.tile)
        modules = {args.tile: {port: bits for port, (_, bits) in tile_ports.items()}}

        tile = NetlistDesign(args.tile_netlist, args.tile, pins, blocks, modules)
        tile_lengths, tile_chains = run_check(tile, args, "tile: ", {})
        top = NetlistDesign(args.top_netlist, args.top, pins, blocks, modules)
        _, top_chains = run_check(top, args, "top: ", tile_lengths)

        if len(top_chains) != args.chains:
            raise DescriptionError(f"{len(top_chains)} chains traced in {args.top_netlist}, {args.chains} expected")
        chains = describe(top, tile, top_chains, tile_chains)
        write(args.out, chains, args)
    except (DescriptionError, OSError) as error:
        print(f"scan_description: FAIL: {error}", file=sys.stderr)
        return 1

    lengths = [chain["length"] for chain in chains]
    print(f"scan_description: {len(chains)} chains of {min(lengths)} to {max(lengths)} registers "
          f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# route_crossings.py : global-route wires across vertical lines, by kind
# =============================================================================
"""Count the nets whose horizontal global-route guides cross vertical lines.

Nets joined by buffers count as one, and each is named by the kinds of pins
it joins: macro pins by pin name, registers by their first level of
hierarchy, ports by name, and other logic as 'logic'. Counts are given for
each band of rows and row channels and each horizontal layer once per net.
"""

import argparse
import collections
import re
import sys

HORIZONTAL = ("M2", "M4", "M6")
BUFFERS = ("BUF", "HB", "DLY")


def kinds_of(terminals_path):
    nets = {}
    with open(terminals_path) as stream:
        for line in stream:
            name, _, rest = line.rstrip("\n").partition("\t")
            nets[name] = rest.split()

    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    buffered = collections.defaultdict(list)
    for name, terms in nets.items():
        for term in terms:
            if term.startswith("C:"):
                _, master, instance = term.split(":", 2)
                if master.startswith(BUFFERS):
                    buffered[instance].append(name)
    for names in buffered.values():
        for other in names[1:]:
            first, second = root(names[0]), root(other)
            if first != second:
                parent[first] = second

    def kind(term):
        tag, _, value = term.partition(":")
        if tag == "M":
            instance, pin = value.rsplit("/", 1)
            pin = re.sub(r"\[.*", "", pin)
            return ("tile." if "u_tile" in instance else "sram.") + pin
        if tag == "R":
            return "reg." + value.split(".")[0].replace("\\", "")
        if tag == "P":
            return "port." + re.sub(r"\[.*", "", value)
        if value.startswith(BUFFERS):
            return None
        return "logic"

    groups = collections.defaultdict(set)
    for name, terms in nets.items():
        for term in terms:
            found = kind(term)
            if found:
                groups[root(name)].add(found)
    return {name: "+".join(sorted(groups[root(name)])) for name in nets}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("terminals", help="output of net_terminals.tcl")
    parser.add_argument("guides", help="route guides of the global route")
    parser.add_argument("--x", type=float, action="append", required=True, help="line, um")
    parser.add_argument("--band", action="append", required=True, help="NAME:LOW:HIGH in um")
    parser.add_argument("--top", type=int, default=5)
    args = parser.parse_args()

    label = kinds_of(args.terminals)
    bands = []
    for band in args.band:
        name, low, high = band.split(":")
        bands.append((name, float(low), float(high)))

    counts = {(x, band[0]): collections.Counter() for x in args.x for band in bands}
    net = None
    seen = set()
    with open(args.guides) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0]
                seen = set()
                continue
            if len(fields) != 5 or fields[4] not in HORIZONTAL:
                continue
            x_low, y_low, x_high, y_high = (int(value) / 1000 for value in fields[:4])
            middle = (y_low + y_high) / 2
            for x in args.x:
                if not x_low < x < x_high:
                    continue
                for name, low, high in bands:
                    key = (x, name, fields[4])
                    if low <= middle < high and key not in seen:
                        seen.add(key)
                        counts[(x, name)][label.get(net, "unknown")] += 1

    for x in args.x:
        print(f"line x = {x} um")
        for name, low, high in bands:
            found = counts[(x, name)]
            kinds = ", ".join(f"{kind} {count}" for kind, count in found.most_common(args.top))
            print(f"  {name:<10} {low:6.1f} to {high:6.1f} um  {sum(found.values()):5d}  {kinds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# congestion_kinds.py : global-route overflow by place and net kind
# =============================================================================
"""Sum the overflow of a global route's congestion report by place.

Each gcell of the report adds its overflow to a 10 um column of the die,
split into horizontal and vertical. With --terminals and --region, each net
through an overflowing gcell of a region is also counted once a gcell by
its kind, named as route_crossings.py names it.
"""

import argparse
import collections
import re
import sys

from route_crossings import kinds_of


def gcells(path):
    text = open(path).read().split("violation type: ")
    for block in text[1:]:
        kind = "H" if block.startswith("Horizontal") else "V"
        overflow = re.search(r"congestion:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\)", block)
        if not overflow or not box:
            raise SystemExit(f"unparsed congestion entry: {block[:80]!r}")
        nets = re.findall(r"net:(\S+)", block)
        yield kind, int(overflow.group(1)), float(box.group(1)), float(box.group(2)), nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="congestion report of global_route")
    parser.add_argument("--terminals", help="output of net_terminals.tcl")
    parser.add_argument("--region", action="append", default=[], help="NAME:X_LOW:X_HIGH in um")
    parser.add_argument("--top", type=int, default=8)
    args = parser.parse_args()

    label = kinds_of(args.terminals) if args.terminals else {}
    regions = []
    for region in args.region:
        name, low, high = region.split(":")
        regions.append((name, float(low), float(high)))

    columns = {"H": collections.Counter(), "V": collections.Counter()}
    counts = {name: collections.Counter() for name, _, _ in regions}
    for kind, overflow, x, _, nets in gcells(args.report):
        columns[kind][int(x // 10) * 10] += overflow
        for name, low, high in regions:
            if low <= x < high:
                for net in nets:
                    counts[name][f"{kind} {label.get(net, 'unknown')}"] += 1

    print(f"overflow: horizontal {sum(columns['H'].values())}, vertical {sum(columns['V'].values())}")
    print("column um   horizontal  vertical")
    for x in sorted(set(columns["H"]) | set(columns["V"])):
        print(f"{x:9d}  {columns['H'][x]:11d}  {columns['V'][x]:8d}")
    for name, low, high in regions:
        found = counts[name]
        total = sum(found.values())
        print(f"region {name} ({low} to {high} um): {total} net crossings of overflowing gcells")
        for kind, count in found.most_common(args.top):
            print(f"  {count:7d}  {100.0 * count / max(total, 1):5.1f}%  {kind[:90]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# cell_figures.py : threshold, hold-buffer and utilization shares of a layout
# =============================================================================
"""Measure a placed or routed DEF against its cell targets.

Prints the SLVT share of instances, the hold buffers' share of cell area and
the utilization of the core, one line each, and exits 1 if any figure is
outside its limit or an input cannot be read.
"""

import argparse
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TAP = re.compile(r"^TAPCELL")


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def read_lef(paths):
    sizes = {}
    sites = {}
    blocks = set()
    for path in paths:
        kind = name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                kind, name = words
            elif name and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
                (sizes if kind == "MACRO" else sites)[name] = size
            elif kind == "MACRO" and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(name)
            elif name and words[:2] == ["END", name]:
                kind = name = None
    return sizes, sites, blocks


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    rows = re.findall(r"^ROW \S+ (\S+) \S+ \S+ \S+ DO (\d+) BY (\d+)", text, re.M)
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not rows or not body:
        raise ValueError(f"{path}: no units, rows or components")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", body.group(1), re.M)
    return int(units.group(1)), rows, components


# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------
def figures(args):
    sizes, sites, blocks = read_lef(args.lef)
    _, rows, components = read_def(args.def_file)

    core = 0.0
    for site, across, up in rows:
        width, height = sites[site]
        core += int(across) * int(up) * width * height

    missing = sorted({master for _, master in components if master not in sizes})
    if missing:
        raise ValueError(f"no LEF size for {', '.join(missing[:5])}")

    # Macros (the tiles and SRAMs at the top) sit off the rows and are no
    # cells: they are left out of every figure.
    logic = [(name, master) for name, master in components
             if not PHYSICAL.match(master) and master not in blocks]
    if not logic:
        raise ValueError(f"{args.def_file}: no logic cells")

    def area(entries):
        return sum(sizes[master][0] * sizes[master][1] for _, master in entries)

    slvt = [entry for entry in logic if entry[1].endswith(args.slvt_suffix)]
    hold = [entry for entry in logic if entry[0].startswith(tuple(args.hold_prefix))]
    taps = [entry for entry in components if TAP.match(entry[1])]

    cell_area = area(logic)
    return {
        "instances": len(logic),
        "slvt": len(slvt),
        "slvt_pct": 100.0 * len(slvt) / len(logic),
        "cell_area": cell_area,
        "hold": len(hold),
        "hold_area": area(hold),
        "hold_pct": 100.0 * area(hold) / cell_area,
        "core_area": core,
        "utilization_pct": 100.0 * (cell_area + area(taps)) / core,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell or macro LEF")
    parser.add_argument("--slvt-suffix", default="_ASAP7_75t_SL")
    parser.add_argument("--hold-prefix", action="append", help="instance names of hold buffers (default hold)")
    parser.add_argument("--max-slvt-pct", type=float, required=True)
    parser.add_argument("--max-hold-pct", type=float, required=True)
    parser.add_argument("--utilization-pct", type=float, nargs=2, required=True, metavar=("MIN", "MAX"))
    args = parser.parse_args()
    args.hold_prefix = args.hold_prefix or ["hold"]

    try:
        found = figures(args)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  cell figures: {error}")
        return 1

    low, high = args.utilization_pct
    checks = [
        (found["slvt_pct"] <= args.max_slvt_pct, "SLVT share of instances",
         f"{found['slvt_pct']:.1f}% ({found['slvt']} of {found['instances']}), at most {args.max_slvt_pct:g}%"),
        (found["hold_pct"] < args.max_hold_pct, "hold buffers in cell area",
         f"{found['hold_pct']:.2f}% ({found['hold']} cells, {found['hold_area']:.1f} of "
         f"{found['cell_area']:.1f} um2), under {args.max_hold_pct:g}%"),
        (low <= found["utilization_pct"] <= high, "utilization",
         f"{found['utilization_pct']:.1f}% of {found['core_area']:.1f} um2, within {low:g} to {high:g}%"),
    ]
    failed = 0
    for ok, name, detail in checks:
        print(f"{'PASS' if ok else 'FAIL'}  {name:28s} {detail}")
        failed += not ok
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

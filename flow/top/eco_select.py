#!/usr/bin/env python3
"""Choose the hold cells that the routed top does not need.

Reads the tables of eco_tables.tcl, one a mode and corner, each line
    name master area driver slack_min delay
and writes the names of the cells to remove, one a line.

A cell can go when, in every table, the worst hold slack through it, less its
own delay and that of every other removed cell that a path through it may
also pass, stays at or above the margin. Hold cells form chains: a cell
behind another, directly or through buffers and other logic (the graph of
eco_tables.tcl), sits on paths through it. The loss counted at a cell is its
own delay and the largest delay of removed cells along any run of chained
cells ahead of it and behind it. A new removal is checked at the cell itself
and at each removed cell chained to it. The cells on late paths are taken
first, the latest first, since their removal gives back setup slack; the
others in order of their least hold slack over the tables, the most first,
and by name where that ties, so that the choice repeats exactly.
"""

import argparse
import math
import sys


def read_table(path):
    cells = {}
    with open(path) as f:
        for line in f:
            parts = line.split()
            if len(parts) != 7:
                continue
            name, master, area, driver, slack, delay, setup = parts
            cells[name] = {
                "master": master,
                "area": float(area),
                "driver": driver,
                "slack": math.inf if slack == "inf" else float(slack),
                "delay": float(delay),
                "setup": math.inf if setup == "inf" else float(setup),
            }
    return cells


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("tables", nargs="+", help="tables of eco_tables.tcl, one a mode and corner")
    ap.add_argument("--margin", type=float, required=True, help="hold slack to keep, ps")
    ap.add_argument("--setup-first", type=float, default=50.0,
                    help="cells with less setup slack than this, ps, are taken first, the worst first")
    ap.add_argument("--graph", help="hold cells that each hold cell reaches (eco_tables.tcl, ECO_GRAPH)")
    ap.add_argument("-o", "--output", required=True, help="list of cells to remove")
    args = ap.parse_args()

    tables = [read_table(t) for t in args.tables]
    names = sorted(tables[0])
    for path, table in zip(args.tables, tables):
        if sorted(table) != names:
            sys.exit(f"eco_select: {path} lists other hold cells than {args.tables[0]}")
    if not names:
        sys.exit("eco_select: no hold cells in the tables")
    base = tables[0]

    # Edges from each hold cell to the hold cells that it reaches next,
    # through buffers or other logic; without a graph, through its loads.
    succ = {n: set() for n in names}
    if args.graph:
        with open(args.graph) as f:
            for line in f:
                parts = line.split()
                if parts and parts[0] in succ:
                    succ[parts[0]].update(p for p in parts[1:] if p in succ)
    for n in names:
        driver = base[n]["driver"]
        if driver in succ:
            succ[driver].add(n)
    pred = {n: set() for n in names}
    for n in names:
        for m in succ[n]:
            pred[m].add(n)

    def closure(start, edges):
        out, stack = set(), list(edges[start])
        while stack:
            c = stack.pop()
            if c in out or c == start:
                continue
            out.add(c)
            stack.extend(edges[c])
        return out

    reach = {n: closure(n, succ) | closure(n, pred) for n in names}

    removed = set()

    def longest(cell, edges, trial, t, memo):
        # delay of the removed cells along the worst run of edges from cell
        if cell in memo:
            return memo[cell]
        memo[cell] = 0.0
        best = 0.0
        for c in edges[cell]:
            w = (t[c]["delay"] if c in trial else 0.0) + longest(c, edges, trial, t, memo)
            best = max(best, w)
        memo[cell] = best
        return best

    def fits(cell, trial):
        for t in tables:
            slack = t[cell]["slack"]
            if math.isinf(slack):
                continue
            loss = (t[cell]["delay"] if cell in trial else 0.0) \
                + longest(cell, succ, trial, t, {}) + longest(cell, pred, trial, t, {})
            if slack - loss < args.margin:
                return False
        return True

    def least(n):
        return min(t[n]["slack"] - t[n]["delay"] for t in tables)

    def setup(n):
        return min(min(t[n]["setup"] for t in tables), args.setup_first)

    for n in sorted(names, key=lambda n: (setup(n), -least(n), n)):
        trial = removed | {n}
        if all(fits(x, trial) for x in [n] + sorted(reach[n] & removed)):
            removed.add(n)

    area_all = sum(base[n]["area"] for n in names)
    area_gone = sum(base[n]["area"] for n in removed)
    with open(args.output, "w") as f:
        for n in sorted(removed):
            f.write(n + "\n")
    masters = {}
    for n in removed:
        masters[base[n]["master"]] = masters.get(base[n]["master"], 0) + 1
    kinds = ", ".join(f"{m} {c}" for m, c in sorted(masters.items(), key=lambda kv: (-kv[1], kv[0])))
    chains = len(names) - sum(1 for n in names if pred[n])
    print(f"eco_select: margin {args.margin:g} ps: {len(removed)} of {len(names)} hold cells "
          f"to remove ({area_gone:.1f} of {area_all:.1f} um2) in {chains} chains; {kinds}")


if __name__ == "__main__":
    main()

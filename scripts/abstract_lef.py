#!/usr/bin/env python3
# =============================================================================
# abstract_lef.py : the top's hand-off abstract from OpenROAD's abstract
# =============================================================================
"""Give the top's abstract LEF its power pins on the bump grid.

write_abstract_lef -bloat_occupied_layers blocks every layer in use over the
die, M8 and M9 too, and gives VDD and VSS the whole M8 and M9 mesh as one
port. The block routes signals on M1 to M7 and keeps M8 and M9 for power
(doc/integration.rst, section 1), and its supply comes from bumps that
alternate VDD and VSS on a 50 um grid, each feeding the M9 straps of its own
net under its pad (doc/spec.rst, section 13). This script keeps the signal
pins and the blockages of M1 to M7 (and of the implant layers) as written,
drops the blockages of M8 and M9, and writes VDD and VSS with one port (CLASS BUMP) for each bump of the
net, made of the net's M9 and M8 straps under that pad, and one last port
(CLASS CORE) with the rest of the net's mesh, which the chip's own straps
may join where they line up with it.

The straps and the grid come from views.tcl (VIEW_POWER): the M8 and M9
boxes of each net, and the bump origin, pitch and pad size that the power
grid script keeps on the block.
"""

import argparse
import math
import sys
from pathlib import Path


def read_power(path):
    grid = {}
    straps = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "strap":
            net, layer = words[1], words[2]
            straps.append((net, layer, *(int(word) for word in words[3:7])))
        elif words[0] == "die":
            grid["die"] = tuple(int(word) for word in words[1:5])
        else:
            grid[words[0]] = float(words[1])
    for name in ("units", "die", "bump_x", "bump_y", "bump_pitch", "pad_size"):
        if name not in grid:
            raise ValueError(f"{path}: no {name}")
    if not straps:
        raise ValueError(f"{path}: no M8 or M9 straps")
    return grid, straps


def bumps(grid):
    """(net, x, y) in database units: VDD at the origin, alternating by column and row, as bumps.tcl."""
    units = grid["units"]
    x0, y0, x1, y1 = grid["die"]
    width, height = (x1 - x0) / units, (y1 - y0) / units
    columns = int(math.floor((width - 2 * grid["bump_x"]) / grid["bump_pitch"] + 0.5)) + 1
    rows = int(math.floor((height - 2 * grid["bump_y"]) / grid["bump_pitch"] + 0.5)) + 1
    found = []
    for column in range(columns):
        for row in range(rows):
            net = "VSS" if (column + row) % 2 else "VDD"
            x = grid["bump_x"] + column * grid["bump_pitch"]
            y = grid["bump_y"] + row * grid["bump_pitch"]
            found.append((net, round(x * units), round(y * units)))
    return found


def pad_ports(grid, straps):
    """{net: [(x, y, [(layer, box)])]}: the net's straps under each of its pads, clipped to the pad."""
    half = round(grid["pad_size"] / 2 * grid["units"])
    ports = {"VDD": [], "VSS": []}
    for net, x, y in bumps(grid):
        pad = (x - half, y - half, x + half, y + half)
        shapes = []
        for strap_net, layer, sx0, sy0, sx1, sy1 in straps:
            if strap_net != net:
                continue
            # A strap feeds the pad only if it lies wholly across the pad's
            # width (M9, vertical) or height (M8, horizontal), as in bumps.tcl.
            vertical = (sy1 - sy0) > (sx1 - sx0)
            if vertical and not (sx0 >= pad[0] and sx1 <= pad[2]):
                continue
            if not vertical and not (sy0 >= pad[1] and sy1 <= pad[3]):
                continue
            box = (max(sx0, pad[0]), max(sy0, pad[1]), min(sx1, pad[2]), min(sy1, pad[3]))
            if box[0] < box[2] and box[1] < box[3]:
                shapes.append((layer, box))
        if not any(layer == "M9" for layer, _ in shapes):
            raise ValueError(f"no {net} strap on M9 under the bump at "
                             f"({x / grid['units']:.3f}, {y / grid['units']:.3f})")
        ports[net].append((x, y, shapes))
    return ports


def micron(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def rect(box, units):
    return "        RECT  " + " ".join(micron(value, units) for value in box) + " ;"


def power_pin(net, ports, straps, units):
    lines = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {'POWER' if net == 'VDD' else 'GROUND'} ;"]
    for x, y, shapes in ports:
        lines.append(f"    # bump at ({micron(x, units)}, {micron(y, units)})")
        lines += ["    PORT", "      CLASS BUMP ;"]
        for layer in ("M9", "M8"):
            boxes = [box for shape_layer, box in shapes if shape_layer == layer]
            if boxes:
                lines.append(f"      LAYER {layer} ;")
                lines += [rect(box, units) for box in boxes]
        lines.append("    END")
    lines.append("    # the rest of the M9 and M8 mesh")
    lines += ["    PORT", "      CLASS CORE ;"]
    for layer in ("M9", "M8"):
        boxes = [tuple(strap[2:]) for strap in straps if strap[0] == net and strap[1] == layer]
        if boxes:
            lines.append(f"      LAYER {layer} ;")
            lines += [rect(box, units) for box in boxes]
    lines += ["    END", f"  END {net}"]
    return lines


def rewrite(raw, grid, straps, drop_obs, require_obs):
    lines = raw.splitlines()
    out = []
    index = 0
    power_at = None
    pins = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words[:1] == ["PIN"] and len(words) > 1:
            name = words[1]
            end = index
            while lines[end].split()[:2] != ["END", name]:
                end += 1
            block = lines[index:end + 1]
            use = next((l.split()[1] for l in block if l.split()[:1] == ["USE"]), "SIGNAL")
            if use in ("POWER", "GROUND"):
                if power_at is None:
                    power_at = len(out)
            else:
                out += block
                pins += 1
            index = end + 1
            continue
        if words == ["OBS"]:
            if power_at is None:
                power_at = len(out)
            end = index
            while lines[end].split() != ["END"]:
                end += 1
            obs = ["  OBS"]
            layer = None
            for item in lines[index + 1:end]:
                item_words = item.split()
                if item_words[:1] == ["LAYER"]:
                    layer = item_words[1]
                    if layer not in drop_obs:
                        obs.append(item)
                elif layer not in drop_obs:
                    obs.append(item)
            missing = [layer for layer in require_obs if f"    LAYER {layer} ;" not in obs]
            if missing:
                raise ValueError(f"the abstract blocks none of {', '.join(missing)}")
            obs.append("  END")
            out += ["@POWER@"] + obs
            index = end + 1
            continue
        out.append(line)
        index += 1
    if "@POWER@" not in out:
        raise ValueError("the abstract has no OBS")
    units = int(grid["units"])
    ports = pad_ports(grid, straps)
    power = power_pin("VDD", ports["VDD"], straps, units) + power_pin("VSS", ports["VSS"], straps, units)
    at = out.index("@POWER@")
    out[at:at + 1] = power
    return "\n".join(out) + "\n", pins, {net: len(found) for net, found in ports.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("raw", help="LEF of write_abstract_lef -bloat_occupied_layers")
    parser.add_argument("--power", required=True, help="straps and bump grid from views.tcl")
    parser.add_argument("--drop-obs", nargs="+", required=True, help="layers whose blockages go")
    parser.add_argument("--require-obs", nargs="+", required=True, help="layers that must stay blocked")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        grid, straps = read_power(args.power)
        text, pins, counts = rewrite(Path(args.raw).read_text(), grid, straps, args.drop_obs, args.require_obs)
    except (OSError, ValueError) as error:
        print(f"abstract_lef: {error}", file=sys.stderr)
        return 1
    Path(args.output).write_text(text)
    print(f"abstract_lef: {pins} signal pins, VDD on {counts['VDD']} bumps, VSS on {counts['VSS']}, "
          f"blockages kept on {' '.join(args.require_obs)}, dropped on {' '.join(args.drop_obs)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

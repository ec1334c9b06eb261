#!/usr/bin/env python3
# =============================================================================
# check_package.py : the hand-off views that make views writes
# =============================================================================
"""Check the hand-off package of each level in build/views.

For each level (--level NAME:MODE,MODE) the package folder holds NAME/ with
NAME.gds, NAME.lef, NAME.v, NAME_CORNER.spef, NAME_MODE.sdc and
NAME_MODE_CORNER.lib. The check holds:

- every expected file present and not empty;
- the LEF's signal pins to the netlist's ports (names and directions, bus
  bits expanded), and VDD and VSS there as power and ground;
- with --obstruct, a blockage over the whole block on each layer named;
- with --bumps, each bump feed point of sign-off's [power] table inside an
  M9 shape of a bump port (CLASS BUMP) of its own net and of no other, and
  one bump port for each bump that the table's heading counts;
- each Liberty model's pins to the netlist's ports, its cell to the level,
  and its corner to the one its name says: nom_voltage, nom_temperature and
  the default operating conditions equal to those of the kit's Liberty of
  that corner (--corner-lib), the conditions named for the kit's corner;
- the latest clock-to-output of each mode falling from slow to typical to
  fast, as check_views.py holds the tile's views;
- each SDC standing alone (no source line) with a clock;
- each SPEF of the level's design, naming its corner;
- the GDS with the level as its one top cell, and no cell without layout
  but those named by --empty-cell.

Prints one line per check and exits 1 if any check fails or a file cannot
be read. Python 3 standard library only.
"""

import argparse
import re
import struct
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_views import compare, lef_pins, liberty  # noqa: E402


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)


def netlist_ports(path, top):
    """{port: direction} of module top, bus bits expanded."""
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise ValueError(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end if end >= 0 else len(text)]
    ports = {}
    for direction, high, low, names in DECLARATION.findall(body):
        for name in (word.strip() for word in names.split(",")):
            if high:
                for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ValueError(f"{path}: module {top} declares no port")
    return ports


LEF_WORDS = ("PIN", "PORT", "CLASS", "LAYER", "RECT", "END", "OBS", "SIZE", "MACRO", "USE")


def lef_shapes(path):
    """Macro name, size, {pin: [(class, [(layer, rect)])]}, {pin: use} and [(layer, rect)] of the blockages."""
    macro, size = None, None
    pins, uses, obs = {}, {}, []
    pin = port = layer = None
    in_obs = False
    for line in Path(path).read_text().splitlines():
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words or words[0] not in LEF_WORDS:
            continue
        key = words[0]
        if key == "MACRO":
            macro = words[1]
        elif key == "SIZE" and macro and pin is None:
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            pins[pin] = []
            uses[pin] = "SIGNAL"
        elif key == "USE" and pin:
            uses[pin] = words[1]
        elif key == "OBS":
            in_obs, layer = True, None
        elif key == "PORT" and pin:
            port = ["NONE", []]
            pins[pin].append(port)
        elif key == "CLASS" and port is not None:
            port[0] = words[1]
        elif key == "LAYER" and (port is not None or in_obs):
            layer = words[1]
        elif key == "RECT" and layer:
            box = tuple(float(word) for word in words[1:5])
            (port[1] if port is not None else obs).append((layer, box))
        elif key == "END":
            if port is not None:
                port = None
            elif in_obs:
                in_obs = False
            elif pin and words[1:2] == [pin]:
                pin = None
            layer = None if port is None and not in_obs else layer
    if macro is None:
        raise ValueError(f"{path}: no MACRO")
    return macro, size, pins, uses, obs


LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;{}]+);')


def liberty_model(path):
    """Library name, library attributes, operating conditions, cell names and {pin: direction}."""
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    stack = []
    library, attributes, conditions, cells, pins = None, {}, {}, [], {}
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, close, attribute, value = match.groups()
        if group:
            name = argument.strip().strip('"')
            stack.append([group, name, None])
            if group == "library" and len(stack) == 1:
                library = name
            elif group == "cell" and len(stack) == 2:
                cells.append(name)
            elif group == "operating_conditions" and len(stack) == 2:
                conditions[name] = {}
        elif close:
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            kind, name, direction = stack.pop()
            if kind == "pin" and stack and stack[-1][0] in ("cell", "bus"):
                if direction is None and stack[-1][0] == "bus":
                    direction = stack[-1][2]
                pins[name] = direction
        elif stack:
            value = value.strip().strip('"')
            top = stack[-1]
            if len(stack) == 1:
                attributes[attribute] = value
            elif top[0] == "operating_conditions" and len(stack) == 2:
                conditions[top[1]][attribute] = value
            elif attribute == "direction" and top[0] in ("pin", "bus"):
                top[2] = value
    if stack:
        raise ValueError(f"{path}: unbalanced braces")
    if library is None:
        raise ValueError(f"{path}: no library group")
    return library, attributes, conditions, cells, pins


def kit_corner(path):
    """Kit name of the corner (SS, TT, FF), nominal voltage and temperature of a kit Liberty."""
    kit = re.search(r"_(SS|TT|FF)_", Path(path).name)
    if not kit:
        raise ValueError(f"{path}: no SS, TT or FF in the file name")
    head = Path(path).read_text(errors="replace")[:20000]
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", head)
    if not (voltage and temperature):
        raise ValueError(f"{path}: no nom_voltage or nom_temperature")
    return kit.group(1), float(voltage.group(1)), float(temperature.group(1))


ELEMENTS = {0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x15, 0x2D}


def gds_cells(path):
    """{structure: has elements} and the set of structures that others reference."""
    data = Path(path).read_bytes()
    cells, referenced = {}, set()
    current = None
    position, size = 0, len(data)
    while position + 4 <= size:
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            if length == 0:
                break
            raise ValueError(f"{path}: bad record at byte {position}")
        if kind == 0x06:
            current = data[position + 4:position + length].rstrip(b"\0").decode()
            cells[current] = False
        elif kind in ELEMENTS and current is not None:
            cells[current] = True
        elif kind == 0x12:
            referenced.add(data[position + 4:position + length].rstrip(b"\0").decode())
        elif kind == 0x04:
            break
        position += length
    if not cells:
        raise ValueError(f"{path}: no structure")
    return cells, referenced


def bump_points(path):
    """{net: [(x, y)]} of sign-off's [power] table, and the bump counts of its heading."""
    text = Path(path).read_text()
    counts = re.search(r"(\d+) VDD and (\d+) VSS bumps", text)
    if not counts:
        raise ValueError(f"{path}: no bump counts in the heading")
    points = {}
    for net, body in re.findall(r"sources\.(\w+)\s*=\s*\[(.*?)\n\]", text, re.S):
        points[net] = [(float(x), float(y)) for x, y in
                       re.findall(r'\["M9",\s*(-?[0-9.]+),\s*(-?[0-9.]+)\]', body)]
    if not points.get("VDD") or not points.get("VSS"):
        raise ValueError(f"{path}: no VDD or VSS sources")
    return points, {"VDD": int(counts.group(1)), "VSS": int(counts.group(2))}


def inside(point, box):
    x, y = point
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# -----------------------------------------------------------------------------
# Checks of one level
# -----------------------------------------------------------------------------
def check_level(report, folder, name, modes, corners, options):
    level = folder / name
    files = [f"{name}.gds", f"{name}.lef", f"{name}.v"]
    files += [f"{name}_{corner}.spef" for corner in corners]
    files += [f"{name}_{mode}.sdc" for mode in modes]
    files += [f"{name}_{mode}_{corner}.lib" for mode in modes for corner in corners]
    present = set()
    for file in files:
        path = level / file
        size = path.stat().st_size if path.is_file() else -1
        report(size > 0, f"file {name}/{file}", "missing" if size < 0 else f"{size:,} bytes")
        if size > 0:
            present.add(file)

    def guarded(label, action):
        try:
            return action()
        except (OSError, ValueError, UnicodeDecodeError, struct.error) as error:
            report(False, label, f"unreadable: {error}")
            return None

    # Netlist ports, the reference of the pin checks
    ports = None
    if f"{name}.v" in present:
        ports = guarded(f"{name} netlist", lambda: netlist_ports(level / f"{name}.v", name))
        if ports is not None:
            directions = {d: sum(1 for v in ports.values() if v == d) for d in ("input", "output", "inout")}
            report(True, f"{name} netlist ports",
                   f"{len(ports)} ports: {directions['input']} in, {directions['output']} out, "
                   f"{directions['inout']} inout")

    # Abstract
    if f"{name}.lef" in present:
        lef = level / f"{name}.lef"
        shapes = guarded(f"{name} LEF", lambda: lef_shapes(lef))
        if shapes is not None:
            macro, size, pins, uses, obs = shapes
            if ports is not None:
                compare(report, f"{name} LEF pins", ports, lef_pins(lef))
            supplies = {pin: uses.get(pin) for pin in ("VDD", "VSS")}
            report(macro == name and size is not None and supplies == {"VDD": "POWER", "VSS": "GROUND"},
                   f"{name} LEF macro and supplies",
                   f"MACRO {macro}, SIZE {size[0] if size else '?'} x {size[1] if size else '?'}, "
                   f"VDD {supplies['VDD']}, VSS {supplies['VSS']}")
            for layer in options.obstruct.get(name, []):
                whole = size is not None and any(
                    obs_layer == layer and box[0] <= 0 and box[1] <= 0 and box[2] >= size[0] - 1e-3
                    and box[3] >= size[1] - 1e-3 for obs_layer, box in obs)
                report(whole, f"{name} LEF blockage {layer}", "whole block" if whole else "not the whole block")
            if name in options.bumps:
                found = guarded(f"{name} bumps", lambda: bump_points(options.bumps[name]))
                if found is not None:
                    points, counts = found
                    for net in ("VDD", "VSS"):
                        other = "VSS" if net == "VDD" else "VDD"
                        own = [box for kind, shapes_ in pins.get(net, []) if kind == "BUMP"
                               for layer, box in shapes_ if layer == "M9"]
                        theirs = [box for kind, shapes_ in pins.get(other, []) if kind == "BUMP"
                                  for layer, box in shapes_ if layer == "M9"]
                        bump_ports = sum(1 for kind, _ in pins.get(net, []) if kind == "BUMP")
                        missed = [p for p in points[net] if not any(inside(p, box) for box in own)]
                        crossed = [p for p in points[net] if any(inside(p, box) for box in theirs)]
                        detail = (f"{bump_ports} bump ports for {counts[net]} bumps, "
                                  f"{len(points[net]) - len(missed)} of {len(points[net])} feed points on M9")
                        if missed:
                            detail += f"; off the pin: {missed[0]}"
                        if crossed:
                            detail += f"; on {other}'s pin: {crossed[0]}"
                        report(bump_ports == counts[net] and not missed and not crossed,
                               f"{name} LEF {net} on the bump grid", detail)

    # Timing models
    for mode in modes:
        for corner in corners:
            file = f"{name}_{mode}_{corner}.lib"
            if file not in present:
                continue
            model = guarded(file, lambda: liberty_model(level / file))
            if model is None:
                continue
            library, attributes, conditions, cells, pins = model
            if ports is not None:
                compare(report, f"{file} pins", ports, pins)
            report(cells == [name], f"{file} cell", f"cells {', '.join(cells) or 'none'}")
            if corner not in options.corner_lib:
                report(False, f"{file} corner", f"no kit Liberty given for {corner}")
                continue
            kit = guarded(f"kit Liberty of {corner}", lambda: kit_corner(options.corner_lib[corner]))
            if kit is None:
                continue
            kit_name, kit_voltage, kit_temperature = kit
            default = attributes.get("default_operating_conditions", "")
            condition = conditions.get(default, {})

            def number(value):
                try:
                    return float(value)
                except (TypeError, ValueError):
                    return None
            ok = (number(attributes.get("nom_voltage")) == kit_voltage
                  and number(attributes.get("nom_temperature")) == kit_temperature
                  and default.startswith(f"{kit_name}_")
                  and number(condition.get("voltage")) == kit_voltage
                  and number(condition.get("temperature")) == kit_temperature
                  and corner in library)
            report(ok, f"{file} corner",
                   f"library {library}, nom {attributes.get('nom_voltage')} V {attributes.get('nom_temperature')} C, "
                   f"conditions {default or 'none'} ({condition.get('voltage')} V, {condition.get('temperature')} C); "
                   f"kit {corner} is {kit_name} {kit_voltage} V {kit_temperature} C")

    # Clock-to-output by corner, as check_views.py holds the tile's views
    if corners == ["slow", "typical", "fast"]:
        for mode in modes:
            files = [f"{name}_{mode}_{corner}.lib" for corner in corners]
            if not all(file in present for file in files):
                continue
            latest = []
            for file in files:
                arcs = guarded(file, lambda: liberty(level / file)[1])
                latest.append(max(arcs) if arcs else 0.0)
            slow, typical, fast = latest
            report(slow > typical > fast > 0, f"{name} {mode} clock-to-output by corner",
                   f"latest arc at its smallest load and slew: slow {slow:.1f}, typical {typical:.1f}, "
                   f"fast {fast:.1f}")

    # Constraints
    for mode in modes:
        file = f"{name}_{mode}.sdc"
        if file not in present:
            continue
        text = guarded(file, lambda: (level / file).read_text())
        if text is None:
            continue
        code = [line.split("#", 1)[0] for line in text.splitlines()]
        sources = [line.strip() for line in code if re.match(r"\s*source\s", line)]
        clocks = sum(1 for line in code if re.match(r"\s*create_clock\s", line))
        report(not sources and clocks > 0, f"{file} stands alone",
               f"{clocks} create_clock" + (f"; sources {sources[0]}" if sources else ", no source line"))

    # Parasitics
    for corner in corners:
        file = f"{name}_{corner}.spef"
        if file not in present:
            continue
        with open(level / file, errors="replace") as source:
            head = source.read(4000)
        design = re.search(r'^\*DESIGN\s+"([^"]+)"', head, re.M)
        named = re.search(rf"^//.*\b{corner}\b", head, re.M)
        report(bool(design and design.group(1) == name and named), f"{file} header",
               f"design {design.group(1) if design else 'none'}, "
               f"{'names' if named else 'does not name'} the {corner} corner")

    # Layout
    if f"{name}.gds" in present:
        layout = guarded(f"{name}.gds", lambda: gds_cells(level / f"{name}.gds"))
        if layout is not None:
            cells, referenced = layout
            tops = sorted(set(cells) - referenced)
            # A cell that is referenced and never defined has no layout either
            empty = sorted({cell for cell, full in cells.items() if not full} | (referenced - set(cells)))
            unexpected = [cell for cell in empty if cell not in options.empty_cell]
            report(tops == [name] and not unexpected, f"{name}.gds cells",
                   f"top {', '.join(tops)}, {len(cells)} cells defined, without layout: {', '.join(empty) or 'none'}"
                   + (f" (not allowed: {', '.join(unexpected)})" if unexpected else ""))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def pairs(values, label):
    found = {}
    for value in values or []:
        key, separator, rest = value.partition(":" if label != "corner-lib" else "=")
        if not separator or not rest:
            raise SystemExit(f"check_package: --{label} wants KEY{':' if label != 'corner-lib' else '='}VALUE, not {value}")
        found[key] = rest
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("package", help="folder of the package (build/views)")
    parser.add_argument("--level", action="append", required=True, metavar="NAME:MODE,MODE")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--corner-lib", nargs="+", required=True, metavar="CORNER=KIT.lib")
    parser.add_argument("--bumps", action="append", metavar="NAME:BUMPS.toml")
    parser.add_argument("--obstruct", action="append", metavar="NAME:LAYER,LAYER")
    parser.add_argument("--empty-cell", nargs="*", default=[])
    args = parser.parse_args()
    args.corner_lib = pairs(args.corner_lib, "corner-lib")
    args.bumps = pairs(args.bumps, "bumps")
    args.obstruct = {key: value.split(",") for key, value in pairs(args.obstruct, "obstruct").items()}
    levels = {key: value.split(",") for key, value in pairs(args.level, "level").items()}

    failed = []

    def report(ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:42s} {detail}")
        if not ok:
            failed.append(name)

    folder = Path(args.package)
    if not folder.is_dir():
        print(f"FAIL  package: no folder {folder}")
        return 1
    for name, modes in levels.items():
        check_level(report, folder, name, modes, args.corners, args)
    print(f"check_package: {len(failed)} of the checks failed" if failed else "check_package: every check passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

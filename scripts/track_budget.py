#!/usr/bin/env python3
# =============================================================================
# track_budget.py : planned track demand against usable supply, by cut
# =============================================================================
"""Track budget of the keygen_top floorplan, cut by cut.

Geometry comes from a DEF (DIEAREA, ROWS, TRACKS, COMPONENTS of the tiles,
the SRAMs and, where placed, the cells, and SPECIALNETS), and the macro sizes
and blocked layers from the tile's abstract LEF and the SRAM LEF. For each
cut the script counts the tracks that cross it on each layer of the cut's
direction, less the tracks under the macros' obstructions, under power
straps and rails, under power via landings in the cut's zone, under the
pin-access rows of M2 where cells sit, and less the global router's layer
derating read from fastroute.tcl. The planned demand by net kind is the
table DEMAND below. With --guide, the global route's own use of each cut and
layer is counted from a route guide, and with a routed or placed DEF its
nets are named by kind, so that the budget can be set beside a real route.

Prints RST tables: the budget (demand, usable supply, percentage) and, with
--guide, the measured use.
"""

import argparse
import bisect
import collections
import os
import re
import sys

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
BUFFERS = ("BUF", "HB", "DLY")
LIMIT = 70.0

# =============================================================================
# Planned demand, architecture with (a) word registers and 32-bit stage and
# readout buses, (b) one field trunk per bit for the east tiles, (c) a
# registered core reset per zone. Counts are wires crossing the cut.
# =============================================================================
# Each entry: cut, band, kind, count, changed, origin. band is a band name
# of the cut ("S", "C1".."C3", "N" for the margins and row channels from south
# to north, "over SRAM" for M6 over the SRAMs of a column, "all" for demand
# that the router may lay in any band of the cut, which is spread to equal
# use). changed: which of (a) to (c) changes the kind against R09 ("" if
# none). Kinds marked "R09" take their count from the R09 global route by
# kind (the unchanged traffic: clocks, scan, test, resets, other logic);
# run with --guide on the R09 DEF to recount them.
KEYS_PER_TILE = 256 + 8          # keygen_tile.sv key_data, key_level_valid
FIELDS_PER_TILE = 512 + 1        # keygen_tile.sv fld_data, fld_valid
HALF = KEYS_PER_TILE // 2        # pins.tcl: west keys split below and above
STAGE = 32 + 4 + 3 + 1           # stage data, strobes, index, capture (a)
SELECTS_PER_COLUMN = 4           # one-hot word register selects, 8 in all (a)
READOUT = 32                     # one readout bus per SRAM column (a)
COMMAND = 6 + 1 + 4              # command profile, write, 4 requests a column
R1_TO_SRAM = 6 + 1               # port_profile, port_valid (profile_memory.sv)
CFG_OUT = 7 + 16 + 4             # cfg_addr, cfg_wdata, 4 strobes a column
CFG_BACK = 4 * 16                # cfg_rdata of 4 tiles (keygen_tile.sv)
BIST = 6 + 2 + 1 + 1 + 1 + 2     # address, data, enable, write, compare, expected
BIST_FAIL = 4                    # memory_fail of 4 SRAMs to the ports

DEMAND = [
    # --- vertical cut through the west SRAM column (horizontal tracks)
    ("west SRAM column", "over SRAM", "west tile fields (fixed)", 4 * FIELDS_PER_TILE, "", "4 tiles x 513, straight to the west-edge pins"),
    ("west SRAM column", "all", "east field trunks", FIELDS_PER_TILE, "b", "one trunk per bit to the gap; R09: 1,024"),
    ("west SRAM column", "all", "R1 profile and valid to SRAMs", R1_TO_SRAM, "", "profile_memory.sv port_profile, port_valid"),
    ("west SRAM column", "all", "zone reset copy", 1, "c", "registered core reset of the west zone"),
    # --- vertical cut through the west tiles
    ("west tiles", "all", "east field trunks", FIELDS_PER_TILE, "b", "as above"),
    ("west tiles", "all", "stage bus and selects to west column", STAGE + SELECTS_PER_COLUMN, "a", "R09: 32 data + 4 strobe + 3 index + 2 capture + 2 row"),
    ("west tiles", "all", "SRAM command to west column", COMMAND, "", "config_access command_*"),
    ("west tiles", "all", "readout bus from west column", READOUT, "", "column_register readout_data"),
    ("west tiles", "all", "tile config bus to west tiles", CFG_OUT, "", "tile_config cfg_addr, cfg_wdata, cfg_write"),
    ("west tiles", "all", "R1 profile and valid to east SRAMs", R1_TO_SRAM, "", "as above"),
    ("west tiles", "S", "BIST to west SRAMs", BIST + BIST_FAIL, "", "mbist_controller in the south margin, x 126"),
    ("west tiles", "all", "zone reset copy", 1, "c", "west zone copy"),
    # --- vertical cut through the east SRAM column
    ("east SRAM column", "over SRAM", "east tile fields (fixed)", 4 * FIELDS_PER_TILE, "", "4 tiles x 513 from banks 2 and 3"),
    ("east SRAM column", "S", "west keys", HALF, "", "tile 3, pins.tcl split"),
    ("east SRAM column", "C1", "west keys", 2 * HALF, "", "tiles 3 and 2"),
    ("east SRAM column", "C2", "west keys", 2 * HALF, "", "tiles 2 and 1"),
    ("east SRAM column", "C3", "west keys", 2 * HALF, "", "tiles 1 and 0"),
    ("east SRAM column", "N", "west keys", HALF, "", "tile 0"),
    ("east SRAM column", "all", "stage bus and selects to east column", STAGE + SELECTS_PER_COLUMN, "a", "as for the west column"),
    ("east SRAM column", "all", "SRAM command to east column", COMMAND, "", "as above"),
    ("east SRAM column", "all", "readout bus from east column", READOUT, "", "as above"),
    ("east SRAM column", "all", "tile config bus to east tiles", CFG_OUT, "", "as above"),
    ("east SRAM column", "all", "config readback of east tiles", CFG_BACK, "", "from the east tiles' east edge back to the gap"),
    ("east SRAM column", "all", "R1 profile and valid to east SRAMs", R1_TO_SRAM, "", "pins face east"),
    ("east SRAM column", "S", "BIST to east SRAMs", BIST + BIST_FAIL, "", "from the south margin"),
    ("east SRAM column", "all", "zone reset copy", 1, "c", "east zone copy"),
    # --- vertical cut through the east tiles
    ("east tiles", "S", "west keys", HALF, "", "tile 3"),
    ("east tiles", "C1", "west keys", 2 * HALF, "", "tiles 3 and 2"),
    ("east tiles", "C2", "west keys", 2 * HALF, "", "tiles 2 and 1"),
    ("east tiles", "C3", "west keys", 2 * HALF, "", "tiles 1 and 0"),
    ("east tiles", "N", "west keys", HALF, "", "tile 0"),
    ("east tiles", "all", "config readback of east tiles", CFG_BACK, "", "east edge to the gap"),
    ("east tiles", "all", "egress header valid", 1, "", "keygen_top.sv valid_delay"),
    ("east tiles", "all", "zone reset copy", 1, "c", "east zone copy"),
    # --- horizontal cut through the middle gap at the die's middle row
    # channel, where config_access stands: its own buses leave it through
    # channel 2 and do not run along the gap
    ("middle gap", "V", "east field trunks, branch to banks 2 and 3", FIELDS_PER_TILE, "b", "each trunk reaches bank 2 (north) and bank 3 (south)"),
    # --- the same line across the whole middle zone (gap, east SRAM column
    # and its channel): the trunk branches may also run on M5 and M7 over
    # the east SRAMs
    ("middle zone", "V", "east field trunks, branch to banks 2 and 3", FIELDS_PER_TILE, "b", "as above"),
    ("middle zone", "V", "east channel: stage, readout, command, BIST, config", STAGE + 2 + 2 * READOUT + COMMAND - 3 + R1_TO_SRAM + BIST + BIST_FAIL + CFG_OUT - 3, "a", "the east channel rows 1 and 2 entries below"),
    # --- SRAM-to-tile channels (vertical tracks), at the middle of each row
    # rows counted 0 (north) to 3 (south); the buses enter at channel C2
    ("west channel", "row 0", "stage bus, selects, readout", STAGE + 1 + READOUT, "a", "row 0 only"),
    ("west channel", "row 1", "stage bus, selects, readout", STAGE + 2 + 2 * READOUT, "a", "rows 0 and 1: 64 readout side by side"),
    ("west channel", "row 2", "stage bus, selects, readout", STAGE + 2 + 2 * READOUT, "a", "rows 2 and 3"),
    ("west channel", "row 3", "stage bus, selects, readout", STAGE + 1 + READOUT, "a", "row 3 only"),
    ("west channel", "each", "SRAM command and R1 profile", COMMAND - 3 + R1_TO_SRAM, "", "broadcast, one request"),
    ("west channel", "each", "BIST control and fails", BIST + BIST_FAIL, "", "from the south margin"),
    ("west channel", "each", "tile config bus", CFG_OUT - 3, "", "to the cfg pins at y 44 of each tile"),
    ("west channel", "each", "fields above the SRAM", 0, "", "fields over their own SRAM need no vertical run"),
    ("east channel", "row 0", "stage bus, selects, readout", STAGE + 1 + READOUT, "a", "as for the west column"),
    ("east channel", "row 1", "stage bus, selects, readout", STAGE + 2 + 2 * READOUT, "a", ""),
    ("east channel", "row 2", "stage bus, selects, readout", STAGE + 2 + 2 * READOUT, "a", ""),
    ("east channel", "row 3", "stage bus, selects, readout", STAGE + 1 + READOUT, "a", ""),
    ("east channel", "each", "SRAM command and R1 profile", COMMAND - 3 + R1_TO_SRAM, "", ""),
    ("east channel", "each", "BIST control and fails", BIST + BIST_FAIL, "", ""),
    ("east channel", "each", "tile config bus", CFG_OUT - 3, "", ""),
]

# Unchanged traffic per cut (clocks, scan chains, scan_en, test and reset
# nets, other logic): wires of these kinds in the R09 global route at the
# same cut (scripts/track_budget.py --guide on R09's route.guide and
# 6_final.def), rounded up.
R09_OTHER = {
    "west SRAM column": 46,    # other logic 26, egress 12, clocks 7, reset 1
    "west tiles": 90,          # other logic 68, egress 12, scan 4, clocks 4, reset 2
    "east SRAM column": 414,   # other logic 300, AXI 36, clocks 28, egress 28, scan 19, reset 3
    "east tiles": 115,         # egress 72, scan 20, other logic 20, clocks 2, reset 1
    "middle gap": 418,         # config_access 219, other logic 89, egress 55, config 22, clocks 21, scan 12
    "middle zone": 559,        # the gap's 418, east channel row 1 other logic 113, clocks 28
    "west channel": 211,       # row 1: other logic 183, clocks 27, reset 1
    "east channel": 150,       # row 1: other logic 113, clocks 28, reset 6 (row 2), BIST 3
}


# =============================================================================
# Reading
# =============================================================================
def read_lef_macro(path, name):
    """Size (um), blocked routing layers and pin boxes of one macro."""
    size, layers, pins = None, set(), {}
    inside, pin, in_obs = False, None, False
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == name
                continue
            if not inside:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obs and re.match(r"M\d$", layer):
                    layers.add(layer)
            elif words[0] == "RECT" and pin and pin not in pins:
                pins[pin] = (layer, *map(float, words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                break
    if size is None:
        raise SystemExit(f"{path}: no macro {name}")
    return size, layers, pins


def read_tech(path):
    """Pitch, width and spacing of each routing layer (um)."""
    rules, layer = {}, None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "LAYER" and re.match(r"M\d$", words[1]):
                layer = words[1] if words[1] not in rules else None
                if layer:
                    rules[layer] = {}
            elif words and words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif layer and words and words[0] in ("WIDTH", "SPACING", "PITCH") and words[0].lower() not in rules[layer]:
                rules[layer][words[0].lower()] = float(words[-1] if words[0] == "PITCH" else words[1])
    return rules


def read_adjustments(path):
    adjust = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*set_global_routing_layer_adjustment\s+(M\d)(?:-(M\d))?\s+([\d.]+)", line)
            if match:
                low = int(match.group(1)[1:])
                high = int((match.group(2) or match.group(1))[1:])
                for index in range(low, high + 1):
                    adjust[f"M{index}"] = float(match.group(3))
    return adjust


class Def:
    """The parts of a DEF that the budget needs."""

    def __init__(self, path, tile_master, sram_master, want_nets):
        self.dbu = 1000
        self.tracks = collections.defaultdict(list)     # (layer, "X"/"Y") -> sorted coords
        self.rows = []                                   # (x0, y, x1) um
        self.macros = []                                 # (name, master, x, y, orient)
        self.cells = []                                  # (x, y) um of placed cells
        self.masters = {}
        self.wires = []                                  # (layer, x0, y0, x1, y1, width) um
        self.vias = []                                   # (via name, x, y) um
        self.via_rects = {}                              # name -> [(layer, x0, y0, x1, y1)]
        self.nets = {}                                   # name -> [(inst, pin)]
        self.clock_nets = set()
        self.ports = {}
        section = None
        net, connections, in_net_head = None, [], False
        special_layer = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if section is None:
                    if head == "UNITS":
                        self.dbu = int(words[3])
                    elif head == "DIEAREA":
                        self.die = tuple(int(v) / self.dbu for v in (words[2], words[3], words[6], words[7]))
                    elif head == "ROW":
                        x, y = int(words[3]) / self.dbu, int(words[4]) / self.dbu
                        count, step = int(words[7]), int(words[11]) / self.dbu
                        self.rows.append((x, y, x + count * step))
                    elif head == "TRACKS":
                        axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
                        self.tracks[(layer, axis)].extend((start + i * step) / self.dbu for i in range(count))
                    elif head in ("COMPONENTS", "SPECIALNETS", "VIAS", "PINS") or (head == "NETS" and want_nets):
                        section = head
                    continue
                if head == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section == "VIAS":
                    self._via_definition(words)
                elif section == "COMPONENTS" and head == "-":
                    master = words[2]
                    self.masters[words[1]] = master
                    if "PLACED" in words or "FIXED" in words:
                        at = words.index("(")
                        x, y = int(words[at + 1]) / self.dbu, int(words[at + 2]) / self.dbu
                        if master in (tile_master, sram_master):
                            self.macros.append((words[1], master, x, y, words[at + 4]))
                        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
                            self.cells.append((x, y))
                elif section == "PINS":
                    if head == "-":
                        port = words[1]
                    elif "PLACED" in words or "FIXED" in words:
                        at = words.index("(")
                        self.ports[port] = (int(words[at + 1]) / self.dbu, int(words[at + 2]) / self.dbu)
                elif section == "SPECIALNETS":
                    special_layer = self._special(words, special_layer)
                elif section == "NETS":
                    if head == "-":
                        if net is not None:
                            self.nets[net] = connections
                        net, connections, in_net_head = words[1], [], True
                        words = words[2:]
                    if in_net_head:
                        for index, word in enumerate(words):
                            if word == "(" and index + 2 < len(words):
                                connections.append((words[index + 1], words[index + 2]))
                            elif word in ("+", ";"):
                                in_net_head = False
                                if "CLOCK" in words[index:]:
                                    self.clock_nets.add(net)
                                break
                    elif "USE" in words and "CLOCK" in words:
                        self.clock_nets.add(net)
        if net is not None:
            self.nets[net] = connections
        for key in self.tracks:
            self.tracks[key] = sorted(set(self.tracks[key]))

    def _via_definition(self, words):
        if words[0] == "-":
            self._via = words[1]
            self.via_rects[self._via] = []
            self._rule = {}
        text = " ".join(words)
        for layer, x0, y0, x1, y1 in re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            self.via_rects[self._via].append((layer, *(int(v) / self.dbu for v in (x0, y0, x1, y1))))
        match = re.search(r"CUTSIZE (\d+) (\d+).*LAYERS (\S+) (\S+) (\S+).*CUTSPACING (\d+) (\d+).*"
                          r"ENCLOSURE (\d+) (\d+) (\d+) (\d+).*ROWCOL (\d+) (\d+)", text)
        if match:
            cx, cy, bottom, _, top, sx, sy, bx, by, tx, ty, rows, cols = match.groups()
            cx, cy, sx, sy, bx, by, tx, ty, rows, cols = (int(v) for v in (cx, cy, sx, sy, bx, by, tx, ty, rows, cols))
            width = cols * cx + (cols - 1) * sx
            height = rows * cy + (rows - 1) * sy
            for layer, ex, ey in ((bottom, bx, by), (top, tx, ty)):
                half_x, half_y = (width / 2 + ex) / self.dbu, (height / 2 + ey) / self.dbu
                self.via_rects[self._via].append((layer, -half_x, -half_y, half_x, half_y))

    def _special(self, words, layer):
        text = " ".join(words)
        match = re.search(r"(?:ROUTED|NEW) (M\d+) (\d+)", text)
        if not match:
            return layer
        layer, width = match.group(1), int(match.group(2)) / self.dbu
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*) \)", text)
        tail = text.rsplit(")", 1)[-1].split()
        if len(points) == 1 and tail and tail[0] not in ("+",):
            x, y = (int(v) / self.dbu for v in points[0])
            self.vias.append((tail[0], x, y))
        elif len(points) == 2 and width > 0:
            (x0, y0), (x1, y1) = points
            x0, y0 = int(x0) / self.dbu, int(y0) / self.dbu
            x1 = x0 if x1 == "*" else int(x1) / self.dbu
            y1 = y0 if y1 == "*" else int(y1) / self.dbu
            self.wires.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), width))
        return layer


# =============================================================================
# Floorplan: zones, bands and cuts
# =============================================================================
class Floorplan:
    def __init__(self, design, tile_lef, sram_lef):
        self.d = design
        tiles, srams = [], []
        for name, master, x, y, orient in design.macros:
            size = tile_lef[0] if master == TILE else sram_lef[0]
            box = (x, y, x + size[0], y + size[1])
            (tiles if master == TILE else srams).append(box)
        if len(tiles) != 8 or len(srams) != 8:
            raise SystemExit(f"expected 8 tiles and 8 SRAMs, found {len(tiles)} and {len(srams)}")
        self.tiles, self.srams = tiles, srams
        self.blocked = {"tile": tile_lef[1], "sram": sram_lef[1]}
        middle = (design.die[0] + design.die[2]) / 2
        west_tiles = sorted(b for b in tiles if b[0] < middle)
        east_tiles = sorted(b for b in tiles if b[0] >= middle)
        west_srams = [b for b in srams if b[0] < middle]
        east_srams = [b for b in srams if b[0] >= middle]

        def span(boxes):
            return (min(b[0] for b in boxes), max(b[2] for b in boxes))

        self.columns = {
            "west SRAM column": (span(west_srams), sorted(west_srams, key=lambda b: b[1]), "sram"),
            "west tiles": (span(west_tiles), sorted(west_tiles, key=lambda b: b[1]), "tile"),
            "east SRAM column": (span(east_srams), sorted(east_srams, key=lambda b: b[1]), "sram"),
            "east tiles": (span(east_tiles), sorted(east_tiles, key=lambda b: b[1]), "tile"),
        }
        self.gap = (span(west_tiles)[1], span(east_srams)[0])
        self.channels = {
            "west channel": ((span(west_srams)[1], span(west_tiles)[0]), sorted(west_tiles, key=lambda b: b[1])),
            "east channel": ((span(east_srams)[1], span(east_tiles)[0]), sorted(east_tiles, key=lambda b: b[1])),
        }

    def column_bands(self, name):
        """Bands of a column from south to north: (band, y0, y1, over)."""
        (x0, x1), boxes, kind = self.columns[name]
        bands, y = [], self.d.die[1]
        labels = ["S", "C1", "C2", "C3", "N"]
        for index, box in enumerate(boxes):
            bands.append((labels[index], y, box[1], None))
            bands.append((f"over {index}", box[1], box[3], kind))
            y = box[3]
        bands.append((labels[len(boxes)], y, self.d.die[3], None))
        return (x0, x1), bands


# =============================================================================
# Supply
# =============================================================================
class Supply:
    def __init__(self, design, tech, adjust):
        self.d, self.tech, self.adjust = design, tech, adjust
        self.cells_by_row = collections.defaultdict(list)
        for x, y in design.cells:
            self.cells_by_row[round(y * 1000)].append(x)
        for key in self.cells_by_row:
            self.cells_by_row[key].sort()

    def _clearance(self, layer):
        rule = self.tech[layer]
        return rule["spacing"] + rule["width"] / 2

    def tracks(self, layer, low, high):
        """Track coordinates of a layer across the cut, in [low, high)."""
        axis = "Y" if layer in HORIZONTAL else "X"
        coords = self.d.tracks[(layer, axis)]
        return coords[bisect.bisect_left(coords, low):bisect.bisect_left(coords, high)]

    def count(self, layer, low, high, along_low, along_high, at, placed_rows):
        """Usable tracks of a layer crossing a cut.

        Tracks run along the cut's normal; low to high is their spread across
        the cut (y for horizontal tracks), along_low to along_high the zone
        that they cross (x), and at the cut line itself.
        Returns (tracks, power, pin access, usable)."""
        coords = self.tracks(layer, low, high)
        horizontal = layer in HORIZONTAL
        lost = set()
        clear = self._clearance(layer)
        for wire in self.d.wires:
            if wire[0] != layer:
                continue
            _, x0, y0, x1, y1, width = wire
            if horizontal and y0 == y1 and x0 <= at <= x1:
                centre, half = y0, width / 2
            elif not horizontal and x0 == x1 and y0 <= at <= y1:
                centre, half = x0, width / 2
            else:
                continue
            self._mark(coords, centre - half - clear, centre + half + clear, lost)
        for name, x, y in self.d.vias:
            for rect_layer, rx0, ry0, rx1, ry1 in self.d.via_rects.get(name, ()):
                if rect_layer != layer:
                    continue
                if horizontal and along_low <= x <= along_high:
                    self._mark(coords, y + ry0 - clear, y + ry1 + clear, lost)
                elif not horizontal and along_low <= y <= along_high:
                    self._mark(coords, x + rx0 - clear, x + rx1 + clear, lost)
        power = len(lost)
        pin = set()
        if layer == "M2":
            for row_x0, row_y, row_x1 in self.d.rows:
                if not (row_x0 <= at <= row_x1) or not (low <= row_y < high):
                    continue
                if placed_rows:
                    xs = self.cells_by_row.get(round(row_y * 1000), [])
                    first = bisect.bisect_left(xs, along_low)
                    if first >= len(xs) or xs[first] > along_high:
                        continue
                self._mark(coords, row_y, row_y + 0.27, pin)
        pin -= lost
        free = len(coords) - power - len(pin)
        return len(coords), power, len(pin), free * (1.0 - self.adjust.get(layer, 0.0))

    @staticmethod
    def _mark(coords, low, high, found):
        for index in range(bisect.bisect_right(coords, low), bisect.bisect_left(coords, high)):
            if low < coords[index] < high:
                found.add(index)


# =============================================================================
# Measured: the global route's use per cut and layer, by kind
# =============================================================================
def kinds_of_nets(design, tile_pins):
    """Coarse kind of every net, nets joined through buffers counted as one."""
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            parent[name] = parent.get(parent[name], parent[name])
            name = parent[name]
        return name

    by_buffer = collections.defaultdict(list)
    for net, connections in design.nets.items():
        for inst, _ in connections:
            if design.masters.get(inst, "").startswith(BUFFERS):
                by_buffer[inst].append(net)
    for nets in by_buffer.values():
        for other in nets[1:]:
            first, second = root(nets[0]), root(other)
            if first != second:
                parent[first] = second

    terms = collections.defaultdict(set)
    for net, connections in design.nets.items():
        group = terms[root(net)]
        if net in design.clock_nets:
            group.add("clock")
        for inst, pin in connections:
            master = design.masters.get(inst, "")
            clean = inst.replace("\\", "")
            bare = re.sub(r"\[.*", "", pin)
            if inst == "PIN":
                group.add("port." + re.sub(r"\[.*", "", pin))
            elif master == TILE:
                index = int(re.search(r"g_tile\[(\d+)\]", clean).group(1))
                group.add(f"tile.{bare}.{'west' if index < 4 else 'east'}")
            elif master == SRAM:
                group.add("sram." + bare)
            elif master.startswith(BUFFERS):
                continue
            else:
                group.add("reg." + clean.split(".")[0])
    label = {}
    for net in design.nets:
        group = terms[root(net)]
        label[net] = coarse_kind(group)
    return label


def coarse_kind(group):
    text = " ".join(sorted(group))
    rules = [
        ("clock", r"\bclock\b"),
        ("field", r"tile\.fld_"),
        ("west keys", r"tile\.key_\w+\.west"),
        ("east keys", r"tile\.key_\w+\.east|reg\.u_key_egress"),
        ("SRAM data and column registers", r"sram\.(rd_out|wd_in)|tile\.profile_word|reg\.u_(west|east)_column"),
        ("SRAM control", r"sram\.(addr_in|ce_in|we_in)"),
        ("tile config bus", r"tile\.cfg_"),
        ("field", r"reg\.u_field_ingress|port\.fld_"),
        ("config access", r"reg\.u_config_access"),
        ("BIST", r"reg\.u_mbist|reg\.g_tile"),
        ("scan and test", r"port\.(scan_|test_|mbist_)|tile\.scan_|reg\.u_test_controller"),
        ("AXI", r"reg\.u_axi_slave|port\.s_axi"),
        ("reset", r"reg\.u_(core|axi)_reset|tile\.rst_n"),
    ]
    for kind, pattern in rules:
        if re.search(pattern, text):
            return kind
    return "other logic"


def measure(guide_path, cuts, label):
    """Guide boxes across each cut: {(cut, band, layer): Counter(kind)}."""
    found = collections.defaultdict(collections.Counter)
    by_layer = collections.defaultdict(list)
    for cut in cuts:
        for layer in cut["layers"]:
            by_layer[layer].append(cut)
    net = None
    with open(guide_path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 1:
                if fields[0] not in "()":
                    net = fields[0]
                continue
            if len(fields) != 5 or fields[4] not in by_layer:
                continue
            x0, y0, x1, y1 = (int(v) / 1000 for v in fields[:4])
            for cut in by_layer[fields[4]]:
                if cut["axis"] == "x":
                    if not x0 < cut["at"] < x1:
                        continue
                    middle = (y0 + y1) / 2
                else:
                    if not y0 < cut["at"] < y1:
                        continue
                    middle = (x0 + x1) / 2
                for band, low, high in cut["bands"]:
                    if low <= middle < high:
                        found[(cut["name"], band, fields[4])][label.get(net, "unknown")] += 1
    return found


# =============================================================================
# Budget
# =============================================================================
def spread(fixed, supply, free):
    """Band use when free demand fills the least used bands first."""
    names = [name for name in supply if supply[name] > 0]
    low, high = 0.0, 10.0
    for _ in range(60):
        level = (low + high) / 2
        room = sum(max(0.0, level * supply[n] - fixed.get(n, 0)) for n in names)
        low, high = (level, high) if room < free else (low, level)
    return {n: max(fixed.get(n, 0), high * supply[n]) for n in names}


def fmt(value):
    return f"{value:,.0f}"


def table(title, header, rows):
    widths = [max(len(str(c)) for c in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    lines = [f".. table:: {title}", ""]
    lines.append("   " + rule)
    lines.append("   " + "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        lines.append("   " + "  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    return "\n".join(lines)


TILE, SRAM = "keygen_tile", "fakeram7_64x256"


def main():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="floorplan, placed or routed DEF of keygen_top")
    parser.add_argument("--tile-lef", default=os.path.join(here, "..", "build", "top", "views", "keygen_tile.lef"))
    parser.add_argument("--sram-lef", default=os.path.join(flow, "platforms", "asap7", "lef", "fakeram7_64x256.lef"))
    parser.add_argument("--tech-lef", default=os.path.join(flow, "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef"))
    parser.add_argument("--fastroute", default=os.path.join(here, "..", "flow", "top", "fastroute.tcl"))
    parser.add_argument("--guide", help="route guide of a global route on the same DEF")
    parser.add_argument("--run", default="", help="run name for the table titles")
    parser.add_argument("--number", default="", help="table numbers for the specification, as 10a,10b")
    parser.add_argument("--details", action="store_true", help="print the supply by layer and the demand by kind")
    args = parser.parse_args()

    tile_lef = read_lef_macro(args.tile_lef, TILE)
    sram_lef = read_lef_macro(args.sram_lef, SRAM)
    tech = read_tech(args.tech_lef)
    adjust = read_adjustments(args.fastroute)
    design = Def(args.def_file, TILE, SRAM, bool(args.guide))
    plan = Floorplan(design, tile_lef, sram_lef)
    supply = Supply(design, tech, adjust)
    placed = bool(design.cells)

    # ---- cuts
    cuts = []
    for name in plan.columns:
        (x0, x1), bands = plan.column_bands(name)
        at = _off_grid((x0 + x1) / 2)
        cuts.append({"name": name, "axis": "x", "at": at, "window": (x0, x1), "layers": HORIZONTAL,
                     "bands": [(b, lo, hi) for b, lo, hi, _ in bands], "over": {b: k for b, _, _, k in bands}})
    die_mid = (design.die[1] + design.die[3]) / 2
    rows_sorted = sorted({b[1] for b in plan.tiles})
    # middle gap: horizontal cut at the middle of the die's middle row channel
    middle_channel = _channel_between(plan.tiles, die_mid)
    cuts.append({"name": "middle gap", "axis": "y", "at": _off_grid(sum(middle_channel) / 2),
                 "window": middle_channel, "layers": VERTICAL, "bands": [("V", plan.gap[0], plan.gap[1])],
                 "over": {"V": None}})
    cuts.append({"name": "middle zone", "axis": "y", "at": _off_grid(sum(middle_channel) / 2),
                 "window": middle_channel, "layers": VERTICAL,
                 "bands": [("V", plan.gap[0], plan.channels["east channel"][0][1])], "over": {"V": None}})
    for name, ((x0, x1), boxes) in plan.channels.items():
        for index, box in enumerate(sorted(boxes, key=lambda b: -b[1])):
            cuts.append({"name": name, "axis": "y", "at": _off_grid((box[1] + box[3]) / 2),
                         "window": (box[1], box[3]), "layers": VERTICAL, "bands": [(f"row {index}", x0, x1)],
                         "over": {f"row {index}": None}})

    # ---- supply per cut, band and layer
    usable = {}
    detail = []
    for cut in cuts:
        for band, low, high in cut["bands"]:
            over = cut["over"].get(band)
            for layer in cut["layers"]:
                if over and layer in plan.blocked[over]:
                    usable[(cut["name"], band, layer)] = 0.0
                    continue
                total, power, pin, free = supply.count(layer, low, high, cut["window"][0], cut["window"][1],
                                                        cut["at"], placed)
                usable[(cut["name"], band, layer)] = free
                detail.append((cut["name"], band, layer, total, power, pin, free))

    # ---- junctions: row channel (horizontal tracks across its height) by
    # SRAM-to-tile channel (vertical tracks across its width)
    junctions = []
    for name, ((x0, x1), boxes) in plan.channels.items():
        boxes = sorted(boxes, key=lambda b: b[1])
        edges = [design.die[1]] + [v for b in boxes for v in (b[1], b[3])] + [design.die[3]]
        labels = ["S"] + [f"C{i + 1}" for i in range(len(boxes) - 1)] + ["N"]
        for index, band in enumerate(labels):
            y0, y1 = edges[2 * index], edges[2 * index + 1]
            at_x, at_y = _off_grid((x0 + x1) / 2), _off_grid((y0 + y1) / 2)
            h = sum(supply.count(l, y0, y1, x0, x1, at_x, placed)[3] for l in HORIZONTAL)
            v = sum(supply.count(l, x0, x1, y0, y1, at_y, placed)[3] for l in VERTICAL)
            junctions.append((name, band, y0, y1, h, v))

    # ---- demand and budget rows
    rows = []
    verdict = []
    for cut_name in list(plan.columns):
        cut = next(c for c in cuts if c["name"] == cut_name)
        band_supply = collections.OrderedDict()
        over_supply = 0.0
        for band, _, _ in cut["bands"]:
            value = sum(usable[(cut_name, band, l)] for l in HORIZONTAL)
            if band.startswith("over"):
                over_supply += value
                band_supply[band] = value
            else:
                band_supply[band] = value
        fixed = collections.Counter()
        free = 0
        for entry in DEMAND:
            if entry[0] != cut_name:
                continue
            if entry[1] == "all":
                free += entry[3]
            elif entry[1] == "over SRAM":
                for band in band_supply:
                    if band.startswith("over"):
                        fixed[band] += entry[3] / 4
            else:
                fixed[entry[1]] += entry[3]
        free += R09_OTHER.get(cut_name, 0)
        use = spread(fixed, band_supply, free)
        total_demand = sum(fixed.values()) + free
        total_supply = sum(band_supply.values())
        for band, _, _ in cut["bands"]:
            if band_supply.get(band, 0) <= 0:
                continue
            percent = 100.0 * use[band] / band_supply[band]
            rows.append((cut_name, _band_name(band, cut), fmt(fixed.get(band, 0)), fmt(use[band]),
                         fmt(band_supply[band]), f"{percent:.0f}%"))
            verdict.append((cut_name, band, percent))
        rows.append((cut_name, "whole cut", fmt(sum(fixed.values())), fmt(total_demand), fmt(total_supply),
                     f"{100.0 * total_demand / total_supply:.0f}%"))
    for cut in cuts:
        if cut["axis"] != "y":
            continue
        band = cut["bands"][0][0]
        value = sum(usable[(cut["name"], band, l)] for l in VERTICAL)
        demand = sum(e[3] for e in DEMAND if e[0] == cut["name"] and e[1] in (band, "each", "V"))
        demand += R09_OTHER.get(cut["name"], 0)
        label = "vertical tracks" if cut["name"] == "middle gap" else f"{band}, vertical tracks"
        rows.append((cut["name"], label, fmt(demand), fmt(demand), fmt(value), f"{100.0 * demand / value:.0f}%"))
        verdict.append((cut["name"], band, 100.0 * demand / value))
    for name, band, y0, y1, h, v in junctions:
        column = "east SRAM column" if name.startswith("east") else "west SRAM column"
        cut = next(c for c in cuts if c["name"] == column)
        h_demand = _band_demand(column, band, cut, usable)
        # band S lies below row 3 (north = row 0), Ck between rows 4-k and 3-k
        k = {"S": 0, "N": 4}.get(band) if band in ("S", "N") else int(band[1:])
        v_demand = max(sum(e[3] for e in DEMAND if e[0] == name and e[1] in (f"row {r}", "each"))
                       + R09_OTHER.get(name, 0) for r in (3 - k, 4 - k) if 0 <= r <= 3)
        rows.append((f"{name} junction", f"{band}, horizontal", fmt(h_demand), fmt(h_demand), fmt(h),
                     f"{100.0 * h_demand / h:.0f}%"))
        rows.append((f"{name} junction", f"{band}, vertical", fmt(v_demand), fmt(v_demand), fmt(v),
                     f"{100.0 * v_demand / v:.0f}%"))
        verdict.append((f"{name} junction", band, 100.0 * max(h_demand / h, v_demand / v)))

    numbers = (args.number.split(",") + ["", ""])[:2]
    title = "Track budget by cut" + (f", floorplan of run {args.run}" if args.run else "")
    title = f"Table {numbers[0]}. {title}" if numbers[0] else title
    print(table(title, ("cut", "band", "fixed", "demand", "usable", "use"), rows))
    over = [v for v in verdict if v[2] >= LIMIT]
    print()
    print(f"bands at or over {LIMIT:.0f}% of usable tracks: {len(over)} of {len(verdict)}")
    for name, band, percent in over:
        print(f"  {name:<24} {band:<8} {percent:5.0f}%")

    # ---- west keys: room per band at 70% along their path
    print()
    key_rows = []
    key_total = {"path": 0, "tiles": 0}
    for band in ("S", "C1", "C2", "C3", "N"):
        room = {}
        for cut_name in ("east SRAM column", "east tiles"):
            cut = next(c for c in cuts if c["name"] == cut_name)
            band_supply = sum(usable[(cut_name, band, l)] for l in HORIZONTAL)
            other = _band_demand(cut_name, band, cut, usable) - sum(
                e[3] for e in DEMAND if e[0] == cut_name and e[1] == band and e[2] == "west keys")
            room[cut_name] = LIMIT / 100 * band_supply - other
        junction = next(j for j in junctions if j[0] == "east channel" and j[1] == band)
        cut = next(c for c in cuts if c["name"] == "east SRAM column")
        other = _band_demand("east SRAM column", band, cut, usable) - sum(
            e[3] for e in DEMAND if e[0] == "east SRAM column" and e[1] == band and e[2] == "west keys")
        room["junction"] = LIMIT / 100 * junction[4] - other
        planned = sum(e[3] for e in DEMAND if e[0] == "east tiles" and e[1] == band and e[2] == "west keys")
        key_rows.append((_band_name(band, next(c for c in cuts if c["name"] == "east tiles")), fmt(planned),
                         fmt(room["east SRAM column"]), fmt(room["junction"]), fmt(room["east tiles"]),
                         fmt(min(room.values()))))
        key_total["path"] += min(room.values())
        key_total["tiles"] += room["east tiles"]
    key_rows.append(("all bands", fmt(KEYS_PER_TILE * 4), "", "", fmt(key_total["tiles"]), fmt(key_total["path"])))
    key_title = "West keys per band against the room left at 70% on their path"
    print(table(f"Table {numbers[1]}. {key_title}" if numbers[1] else key_title,
                ("band", "keys, pins.tcl", "SRAM column", "junction", "east tiles", "least"), key_rows))
    m6 = 1 / tech["M6"]["pitch"] * (1 - adjust.get("M6", 0)) * LIMIT / 100
    print(f"\nM6 band through a tile: {m6:.2f} keys per um of band height at {LIMIT:.0f}% "
          f"({1 / tech['M6']['pitch']:.2f} tracks per um less {100 * adjust.get('M6', 0):.0f}% derating)")

    if args.details:
        print()
        print(table("Supply by layer", ("cut", "band", "layer", "tracks", "power", "pin access", "usable"),
                    [(c, b, l, t, p, a, fmt(f)) for c, b, l, t, p, a, f in detail]))

    if args.guide:
        label = kinds_of_nets(design, tile_lef[2]) if design.nets else {}
        found = measure(args.guide, cuts, label)
        measured_rows = []
        kinds_rows = []
        for cut in cuts:
            for band, _, _ in cut["bands"]:
                for layer in cut["layers"]:
                    counter = found.get((cut["name"], band, layer), collections.Counter())
                    space = usable[(cut["name"], band, layer)]
                    if space <= 0 and not counter:
                        continue
                    used = sum(counter.values())
                    measured_rows.append((cut["name"], _band_name(band, cut), layer, fmt(used), fmt(space),
                                          f"{100.0 * used / space:.0f}%" if space else "-"))
                total = collections.Counter()
                for layer in cut["layers"]:
                    total.update(found.get((cut["name"], band, layer), {}))
                kinds_rows.append((cut["name"], _band_name(band, cut),
                                   ", ".join(f"{k} {v}" for k, v in total.most_common())))
        print()
        print(table("Global route use by cut and layer", ("cut", "band", "layer", "used", "usable", "use"),
                    measured_rows))
        print()
        for cut_name, band, kinds in kinds_rows:
            print(f"{cut_name:<18} {band:<22} {kinds}")
    return 0


def _band_demand(column, band, cut, usable):
    fixed = sum(e[3] for e in DEMAND if e[0] == column and e[1] == band)
    free = sum(e[3] for e in DEMAND if e[0] == column and e[1] == "all") + R09_OTHER.get(column, 0)
    supply = {b: sum(usable[(column, b, l)] for l in HORIZONTAL) for b, _, _ in cut["bands"]}
    fixed_all = collections.Counter()
    for e in DEMAND:
        if e[0] != column:
            continue
        if e[1] == "over SRAM":
            for b in supply:
                if b.startswith("over"):
                    fixed_all[b] += e[3] / 4
        elif e[1] != "all":
            fixed_all[e[1]] += e[3]
    return spread(fixed_all, supply, free)[band]


def _band_name(band, cut):
    for name, low, high in cut["bands"]:
        if name == band:
            if band.startswith("over"):
                return f"M6 over SRAM, y {low:.1f}-{high:.1f}"
            if band.startswith("row") or band == "V":
                return f"{band}, x {low:.1f}-{high:.1f}"
            kind = {"S": "south margin", "N": "north margin"}.get(band, f"channel {band[1:]}")
            return f"{kind}, y {low:.1f}-{high:.1f}"
    return band


def _channel_between(tiles, y):
    boxes = sorted(tiles, key=lambda b: b[1])
    best = None
    for lower, upper in zip(boxes, boxes[1:]):
        if upper[1] > lower[3] and (best is None or abs((lower[3] + upper[1]) / 2 - y) < abs(sum(best) / 2 - y)):
            best = (lower[3], upper[1])
    return best


def _off_grid(value):
    """Keep a cut line off the gcell and track grid (um)."""
    return round(value * 1000) / 1000 + 0.0013


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# drop_map.py : binned map of a static IR drop run
# =============================================================================

import argparse
import csv
import math
import struct
import sys
import zlib
from pathlib import Path

PHYSICAL_PREFIXES = ("FILLER", "TAP", "PHY_EDGE", "DECAP")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class DropMapError(Exception):
    pass


# -----------------------------------------------------------------------------
# Voltage file
# -----------------------------------------------------------------------------
def read_nodes(path):
    path = Path(path)
    if not path.is_file():
        raise DropMapError(f"{path}: no such file")
    if path.stat().st_size == 0:
        raise DropMapError(f"{path}: empty file")

    nodes = []
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            raise DropMapError(f"{path}:1: header is not {','.join(HEADER)}")
        for row in reader:
            line = reader.line_num
            if len(row) != len(HEADER):
                raise DropMapError(f"{path}:{line}: cannot parse, {len(row)} fields: {','.join(row)[:80]}")
            try:
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise DropMapError(f"{path}:{line}: cannot parse a number: {','.join(row)[:80]}") from None
            if not all(math.isfinite(value) for value in (x, y, voltage)):
                raise DropMapError(f"{path}:{line}: value is not finite: {','.join(row)[:80]}")
            nodes.append((row[0], x, y, voltage))

    if not nodes:
        raise DropMapError(f"{path}: header only, no nodes")
    return nodes


def net_kind(path, net):
    name = net or Path(path).name.split(".")[0]
    if name not in ("VDD", "VSS"):
        raise DropMapError(f"{path}: net '{name}' is neither VDD nor VSS; give --net")
    return name


# -----------------------------------------------------------------------------
# Canvas and PNG
# -----------------------------------------------------------------------------
class Canvas:
    def __init__(self, width, height, colour=(255, 255, 255)):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(colour) * (width * height))

    def put(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = 3 * (y * self.width + x)
            self.pixels[offset:offset + 3] = bytes(colour)

    def box(self, x0, y0, x1, y1, colour):
        row = bytes(colour) * (x1 - x0)
        for y in range(max(y0, 0), min(y1, self.height)):
            offset = 3 * (y * self.width + x0)
            self.pixels[offset:offset + len(row)] = row

    def frame(self, x0, y0, x1, y1, colour):
        for x in range(x0, x1):
            self.put(x, y0, colour)
            self.put(x, y1 - 1, colour)
        for y in range(y0, y1):
            self.put(x0, y, colour)
            self.put(x1 - 1, y, colour)

    def ring(self, cx, cy, inner, outer, colour):
        for y in range(cy - outer, cy + outer + 1):
            for x in range(cx - outer, cx + outer + 1):
                if inner * inner <= (x - cx) ** 2 + (y - cy) ** 2 <= outer * outer:
                    self.put(x, y, colour)

    def text(self, x, y, string, colour=(0, 0, 0), scale=2):
        for char in string:
            glyph = FONT.get(char, FONT[" "])
            for row, bits in enumerate(glyph):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.box(x + column * scale, y + row * scale,
                                 x + (column + 1) * scale, y + (row + 1) * scale, colour)
            x += 6 * scale

    def write_png(self, path):
        stride = 3 * self.width
        raw = b"".join(b"\x00" + bytes(self.pixels[y * stride:(y + 1) * stride])
                       for y in range(self.height))

        def chunk(tag, data):
            return (struct.pack(">I", len(data)) + tag + data
                    + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                               + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def text_width(string, scale=2):
    return 6 * scale * len(string) - scale


# 5 x 7 glyphs, one row a value, bit 4 at the left
FONT = {
    " ": (0, 0, 0, 0, 0, 0, 0),
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E),
    "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F),
    "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02),
    "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E),
    "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E),
    "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    "A": (0x0E, 0x11, 0x11, 0x11, 0x1F, 0x11, 0x11),
    "B": (0x1E, 0x11, 0x11, 0x1E, 0x11, 0x11, 0x1E),
    "C": (0x0E, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0E),
    "D": (0x1C, 0x12, 0x11, 0x11, 0x11, 0x12, 0x1C),
    "E": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x1F),
    "F": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x10),
    "G": (0x0E, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0F),
    "H": (0x11, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "I": (0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "J": (0x07, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "K": (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11),
    "L": (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F),
    "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11),
    "N": (0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11),
    "O": (0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "P": (0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10, 0x10),
    "Q": (0x0E, 0x11, 0x11, 0x11, 0x15, 0x12, 0x0D),
    "R": (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E),
    "T": (0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    "U": (0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "V": (0x11, 0x11, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "W": (0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0A),
    "X": (0x11, 0x11, 0x0A, 0x04, 0x0A, 0x11, 0x11),
    "Y": (0x11, 0x11, 0x11, 0x0A, 0x04, 0x04, 0x04),
    "Z": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x10, 0x1F),
    "a": (0x00, 0x00, 0x0E, 0x01, 0x0F, 0x11, 0x0F),
    "b": (0x10, 0x10, 0x16, 0x19, 0x11, 0x11, 0x1E),
    "c": (0x00, 0x00, 0x0E, 0x10, 0x10, 0x11, 0x0E),
    "d": (0x01, 0x01, 0x0D, 0x13, 0x11, 0x11, 0x0F),
    "e": (0x00, 0x00, 0x0E, 0x11, 0x1F, 0x10, 0x0E),
    "f": (0x06, 0x09, 0x08, 0x1C, 0x08, 0x08, 0x08),
    "g": (0x00, 0x00, 0x0F, 0x11, 0x0F, 0x01, 0x0E),
    "h": (0x10, 0x10, 0x16, 0x19, 0x11, 0x11, 0x11),
    "i": (0x04, 0x00, 0x0C, 0x04, 0x04, 0x04, 0x0E),
    "j": (0x02, 0x00, 0x06, 0x02, 0x02, 0x12, 0x0C),
    "k": (0x10, 0x10, 0x12, 0x14, 0x18, 0x14, 0x12),
    "l": (0x0C, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "m": (0x00, 0x00, 0x1A, 0x15, 0x15, 0x11, 0x11),
    "n": (0x00, 0x00, 0x16, 0x19, 0x11, 0x11, 0x11),
    "o": (0x00, 0x00, 0x0E, 0x11, 0x11, 0x11, 0x0E),
    "p": (0x00, 0x00, 0x1E, 0x11, 0x1E, 0x10, 0x10),
    "q": (0x00, 0x00, 0x0D, 0x13, 0x0F, 0x01, 0x01),
    "r": (0x00, 0x00, 0x16, 0x19, 0x10, 0x10, 0x10),
    "s": (0x00, 0x00, 0x0E, 0x10, 0x0E, 0x01, 0x1E),
    "t": (0x08, 0x08, 0x1C, 0x08, 0x08, 0x09, 0x06),
    "u": (0x00, 0x00, 0x11, 0x11, 0x11, 0x13, 0x0D),
    "v": (0x00, 0x00, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "w": (0x00, 0x00, 0x11, 0x11, 0x15, 0x15, 0x0A),
    "x": (0x00, 0x00, 0x11, 0x0A, 0x04, 0x0A, 0x11),
    "y": (0x00, 0x00, 0x11, 0x11, 0x0F, 0x01, 0x0E),
    "z": (0x00, 0x00, 0x1F, 0x02, 0x04, 0x08, 0x1F),
    ".": (0x00, 0x00, 0x00, 0x00, 0x00, 0x0C, 0x0C),
    ",": (0x00, 0x00, 0x00, 0x00, 0x0C, 0x04, 0x08),
    "%": (0x18, 0x19, 0x02, 0x04, 0x08, 0x13, 0x03),
    "(": (0x02, 0x04, 0x08, 0x08, 0x08, 0x04, 0x02),
    ")": (0x08, 0x04, 0x02, 0x02, 0x02, 0x04, 0x08),
    "-": (0x00, 0x00, 0x00, 0x1F, 0x00, 0x00, 0x00),
    ":": (0x00, 0x0C, 0x0C, 0x00, 0x0C, 0x0C, 0x00),
    "/": (0x00, 0x01, 0x02, 0x04, 0x08, 0x10, 0x00),
    "_": (0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x1F),
    "=": (0x00, 0x00, 0x1F, 0x00, 0x1F, 0x00, 0x00),
}

# Colour scale from no drop to the scale's top
RAMP = ((0.00, (20, 30, 120)),
        (0.25, (0, 110, 255)),
        (0.50, (0, 210, 200)),
        (0.75, (250, 220, 0)),
        (1.00, (215, 0, 0)))
EMPTY = (205, 205, 205)


def ramp(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


# -----------------------------------------------------------------------------
# Map
# -----------------------------------------------------------------------------
def drop_map(args):
    nodes = read_nodes(args.voltage)
    net = net_kind(args.voltage, args.net)

    if args.supply is not None:
        supply, supply_source = args.supply, "given"
    elif net == "VDD":
        supply, supply_source = max(node[3] for node in nodes), "highest VDD node"
    else:
        raise DropMapError(f"{args.voltage}: a VSS file holds no supply value; give --supply")
    if supply <= 0:
        raise DropMapError(f"{args.voltage}: supply {supply} V is not positive")

    if args.die:
        die_width, die_height = args.die
    else:
        die_width = max(node[1] for node in nodes)
        die_height = max(node[2] for node in nodes)
    if die_width <= 0 or die_height <= 0:
        raise DropMapError(f"{args.voltage}: die {die_width} x {die_height} um is empty")
    for instance, x, y, _ in nodes:
        if not (0 <= x <= die_width and 0 <= y <= die_height):
            raise DropMapError(f"{args.voltage}: {instance} at ({x}, {y}) lies outside the die "
                               f"{die_width} x {die_height} um")

    # Drop of each node in mV
    if net == "VDD":
        drops = [(supply - voltage) * 1000 for _, _, _, voltage in nodes]
    else:
        drops = [voltage * 1000 for _, _, _, voltage in nodes]
    # Fill, tap and edge cells draw no current, yet often share the worst
    # node of a rail with a logic cell. Name the first logic cell among the
    # tied nodes, in file order, and count the ties.
    worst_mv = max(drops)
    tied = [index for index, drop in enumerate(drops) if drop == worst_mv]
    logic = [index for index in tied if not nodes[index][0].startswith(PHYSICAL_PREFIXES)]
    worst_index = (logic or tied)[0]
    worst_instance, worst_x, worst_y, _ = nodes[worst_index]

    # Worst drop in each bin
    margin = 10
    map_width = args.width - 2 * margin
    columns = map_width // args.bin_px
    map_width = columns * args.bin_px
    bin_um = die_width / columns
    rows = max(1, math.ceil(die_height / bin_um))
    map_height = rows * args.bin_px
    bins = [[None] * columns for _ in range(rows)]
    for (_, x, y, _), drop in zip(nodes, drops):
        column = min(int(x / bin_um), columns - 1)
        row = min(int(y / bin_um), rows - 1)
        if bins[row][column] is None or drop > bins[row][column]:
            bins[row][column] = drop

    scale_mv = args.scale_mv if args.scale_mv else max(worst_mv, 1e-6)

    # Layout: title, map, legend strip, worst line
    title_y = 8
    map_x, map_y = margin + (args.width - 2 * margin - map_width) // 2, 30
    bar_y = map_y + map_height + 12
    label_y = bar_y + 20
    worst_line_y = label_y + 22
    canvas = Canvas(args.width, worst_line_y + 22)

    if args.title:
        canvas.text(margin, title_y, args.title)

    for row in range(rows):
        top = map_y + (rows - 1 - row) * args.bin_px
        for column in range(columns):
            drop = bins[row][column]
            colour = EMPTY if drop is None else ramp(drop / scale_mv)
            left = map_x + column * args.bin_px
            canvas.box(left, top, left + args.bin_px, top + args.bin_px, colour)
    canvas.frame(map_x - 1, map_y - 1, map_x + map_width + 1, map_y + map_height + 1, (0, 0, 0))

    # Worst point
    marker_x = map_x + round(worst_x / bin_um * args.bin_px)
    marker_y = map_y + map_height - round(worst_y / bin_um * args.bin_px)
    canvas.ring(marker_x, marker_y, 7, 9, (0, 0, 0))
    canvas.ring(marker_x, marker_y, 5, 7, (255, 255, 255))

    # Legend strip
    bar_width = map_width
    for x in range(bar_width):
        canvas.box(map_x + x, bar_y, map_x + x + 1, bar_y + 12, ramp(x / (bar_width - 1)))
    canvas.frame(map_x - 1, bar_y - 1, map_x + bar_width + 1, bar_y + 13, (0, 0, 0))
    for fraction in (0.0, 0.5, 1.0):
        label = f"{scale_mv * fraction:.3g} mV"
        x = map_x + round(fraction * (bar_width - 1))
        canvas.box(x, bar_y + 12, x + 1, bar_y + 17, (0, 0, 0))
        left = min(max(x - text_width(label) // 2, map_x), map_x + bar_width - text_width(label))
        canvas.text(left, label_y, label)

    worst_text = (f"{net} worst {worst_mv:.2f} mV, {100 * worst_mv / 1000 / supply:.2f}% "
                  f"at ({worst_x:.1f}, {worst_y:.1f}) um")
    canvas.text(map_x, worst_line_y, worst_text)
    canvas.write_png(args.out)

    print(f"{net} worst drop {worst_mv:.3f} mV, {100 * worst_mv / 1000 / supply:.4f}% of "
          f"{supply:.4f} V ({supply_source}), at ({worst_x:.3f}, {worst_y:.3f}) um, "
          f"instance {worst_instance}, {len(tied)} nodes at that drop")
    print(f"{args.out}: {canvas.width} x {canvas.height} px, {len(nodes)} nodes, "
          f"{columns} x {rows} bins of {bin_um:.3f} um, die {die_width:.3f} x {die_height:.3f} um, "
          f"scale 0 to {scale_mv:.3g} mV")


def main():
    parser = argparse.ArgumentParser(description="Draw the worst static drop per bin over the die.")
    parser.add_argument("voltage", help="voltage file of the drop run (NET.voltage.csv)")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--net", choices=("VDD", "VSS"), help="net kind, else from the file name")
    parser.add_argument("--supply", type=float, help="supply in V, else the highest VDD node")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um, else the data's extent")
    parser.add_argument("--width", type=int, default=600, help="picture width in px")
    parser.add_argument("--bin-px", type=int, default=4, help="bin size in px")
    parser.add_argument("--scale-mv", type=float, help="top of the colour scale, else the worst drop")
    parser.add_argument("--title", default="", help="line above the map")
    args = parser.parse_args()

    try:
        drop_map(args)
    except (DropMapError, OSError, UnicodeDecodeError, csv.Error) as error:
        print(f"drop_map: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

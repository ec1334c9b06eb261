#!/usr/bin/env python3
# =============================================================================
# tie_macro_pins.py : netlist copy with macro input pins tied low
# =============================================================================
"""Copy a flat Verilog netlist with one input pin of every instance of a
macro tied to zero.

Used to compare a netlist whose scan stitch drives pins that the RTL ties
low. Exits 1 if the macro has no instance or an instance lacks the pin.
"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    instance = re.compile(rf"^\s*{re.escape(args.macro)}\s+(\S+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(rf"\.{re.escape(args.pin)}\s*\((\{{[^}}]*\}}|[^()]*)\)", re.S)
    tie = f".{args.pin}({args.width}'b{'0' * args.width})"

    pieces = []
    last = 0
    count = 0
    for match in instance.finditer(text):
        body, found = connection.subn(tie, match.group(2))
        if found != 1:
            print(f"tie_macro_pins: {match.group(1)} has no pin {args.pin}")
            return 1
        pieces.append(text[last:match.start(2)])
        pieces.append(body)
        last = match.end(2)
        count += 1
    pieces.append(text[last:])

    if count == 0:
        print(f"tie_macro_pins: no instance of {args.macro} in {args.netlist}")
        return 1
    Path(args.output).write_text("".join(pieces))
    print(f"tie_macro_pins: {args.pin} of {count} {args.macro} instances tied to zero")
    return 0


if __name__ == "__main__":
    sys.exit(main())

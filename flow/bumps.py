#!/usr/bin/env python3
"""Bump map of the top, and the static-drop feed points that it gives."""

import argparse
import re
from pathlib import Path

# Bump map
# Bumps stand on a 25 um grid from (12.5, 12.5) um, VDD where the column and
# row numbers add up to an even number and VSS elsewhere, so that each rail's
# bumps are 35 um apart on the diagonal. A pad is 16 um across. The M9 straps
# run in VDD and VSS pairs under each bump column.
PITCH = 25.0
FIRST = 12.5
PAD = 16.0

# Each bump feeds its straps at three points under its pad, because one point
# a bump overstates the drop of a wide pad.
POINTS = (-5.0, 0.0, 5.0)


def m9_straps(def_file):
    text = Path(def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*\S+\s+\S+\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    straps = {}
    for net, body in re.findall(r"^\s*-\s+(\S+)(.*?);", special, re.S | re.M):
        for width, x1, y1, x2, y2 in re.findall(
                r"M9 (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", body):
            if x1 == x2:
                straps.setdefault(net, []).append((float(x1) / units, float(y1) / units, float(y2) / units))
    return die, straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    (width, height), straps = m9_straps(args.def_file)
    sources = {"VDD": [], "VSS": []}
    column = 0
    # A bump stands only where its whole pad lies on the die.
    while FIRST + column * PITCH + PAD / 2 <= width:
        row = 0
        while FIRST + row * PITCH + PAD / 2 <= height:
            x = FIRST + column * PITCH
            y = FIRST + row * PITCH
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            under = [s for s in straps.get(net, []) if abs(s[0] - x) <= PAD / 2 and s[1] <= y + PAD / 2 and y - PAD / 2 <= s[2]]
            if not under:
                raise SystemExit(f"bump {net} at ({x}, {y}) has no M9 strap of its net under its pad")
            for strap in under:
                for offset in POINTS:
                    point = (strap[0], min(max(y + offset, strap[1]), strap[2]))
                    if point not in sources[net]:
                        sources[net].append(point)
            row += 1
        column += 1

    lines = [f"# Written by flow/bumps.py from {args.def_file.name}; edit that script, not this file", "[power]"]
    for net, points in sources.items():
        items = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{items}]")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"{len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points")


if __name__ == "__main__":
    main()

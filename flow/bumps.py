#!/usr/bin/env python3
"""Bump map of the top, and the static-drop feed points that it gives."""

import argparse
import math
import re
from pathlib import Path

# Bump map
# Bumps stand on a 25 um grid centred on the die, VDD where the column and row
# numbers add up to an even number and VSS elsewhere, so that each rail's
# bumps are 35 um apart on the diagonal. A pad is 16 um across. The die is at
# most 18 pitches a side, so the centred array puts its first and last row and
# column within half a pitch of every edge.
PITCH = 25.0
PAD = 16.0

# Each bump feeds the straps of its rail at three points under its pad,
# because one point a bump overstates the drop of a wide pad.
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


def centres(size):
    """Bump centres along one side: as many as fit with their whole pads, centred."""
    count = math.floor((size - PAD) / PITCH + 1e-9) + 1
    first = (size - (count - 1) * PITCH) / 2
    if first > PITCH / 2 + 1e-9:
        raise SystemExit(f"a side of {size} um leaves {first:.3f} um to its first bump, over half a pitch")
    return [first + index * PITCH for index in range(count)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    (width, height), straps = m9_straps(args.def_file)
    columns = centres(width)
    rows = centres(height)
    sources = {"VDD": [], "VSS": []}
    for column, x in enumerate(columns):
        for row, y in enumerate(rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            under = [s for s in straps.get(net, []) if abs(s[0] - x) <= PAD / 2 and s[1] <= y + PAD / 2 and y - PAD / 2 <= s[2]]
            if not under:
                raise SystemExit(f"bump {net} at ({x:.3f}, {y:.3f}) has no M9 strap of its net under its pad")
            for strap in under:
                for offset in POINTS:
                    point = (strap[0], min(max(y + offset, strap[1]), strap[2]))
                    if point not in sources[net]:
                        sources[net].append(point)

    lines = [f"# Written by flow/bumps.py from {args.def_file.name}; edit that script, not this file",
             f"# {len(columns)} x {len(rows)} bumps from ({columns[0]:.3f}, {rows[0]:.3f}) um on a {PITCH:g} um pitch",
             "[power]"]
    for net, points in sources.items():
        items = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{items}]")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"{len(columns)} x {len(rows)} bumps, {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Standard-cell area of a synthesized slice, and its utilization in a placed outline."""

import argparse
import json
import re
import sys
from pathlib import Path


def liberty_area(path, cell):
    text = Path(path).read_text()
    match = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)\s*\{.*?\barea\s*:\s*([\d.]+)" % re.escape(cell), text, re.S)
    if not match:
        sys.exit(f"no area for {cell} in {path}")
    return float(match.group(1))


def lef_size(path, cell):
    text = Path(path).read_text()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(cell), text, re.S)
    if not match:
        sys.exit(f"no size for {cell} in {path}")
    return float(match.group(1)) * float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("synth", help="synthesis folder with summary.txt and synth.v")
    parser.add_argument("--macro-libs", nargs="+", required=True)
    parser.add_argument("--macro-lefs", nargs="+", required=True)
    parser.add_argument("--geometry", help="geometry.json of the placed outline, if there is one")
    args = parser.parse_args()

    folder = Path(args.synth)
    summary = dict(re.split(r"\s{2,}", line.strip(), maxsplit=1)
                   for line in (folder / "summary.txt").read_text().splitlines() if "  " in line.strip())
    cells = int(summary["standard cells"])
    total = float(summary["area um2"])

    # Macros in the netlist, taken off at their Liberty area
    netlist = (folder / "synth.v").read_text()
    macro_area = 0.0
    drawn_area = 0.0
    for lib, lef in zip(args.macro_libs, args.macro_lefs):
        name = Path(lib).stem
        count = len(re.findall(r"^\s*%s\s" % re.escape(name), netlist, re.M))
        macro_area += count * liberty_area(lib, name)
        drawn_area += count * lef_size(lef, name)
    cell_area = total - macro_area
    print(f"cells               {cells}")
    print(f"cell area um2       {cell_area:.1f}")

    if args.geometry and Path(args.geometry).exists():
        geometry = json.loads(Path(args.geometry).read_text())
        x0, y0, x1, y1 = geometry["core"]
        free = (x1 - x0) * (y1 - y0) - drawn_area
        print(f"core less macros    {free:.1f} um2 ({args.geometry})")
        print(f"utilization         {100.0 * cell_area / free:.1f} %")
    if cells == 0 or cell_area <= 0.0:
        sys.exit("no standard cells in the synthesis")


if __name__ == "__main__":
    main()

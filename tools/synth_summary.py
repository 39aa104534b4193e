#!/usr/bin/env python3
"""Cell counts, threshold mix and slack of one synthesis run, from gatesyn's reports."""

import re
import sys
from pathlib import Path


def main():
    out = Path(sys.argv[1])
    counts = {}
    for line in (out / "cells.txt").read_text().splitlines():
        match = re.match(r"\s*(\d+)\s+[\d.]+\s+(\S+_ASAP7_75t_\S+)$", line)
        if match:
            counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
    total = sum(counts.values())
    slvt = sum(n for cell, n in counts.items() if cell.endswith("_SL"))
    buffers = sum(n for cell, n in counts.items() if cell.startswith(("BUF", "TIE")))
    results = dict(line.split(None, 1) for line in (out / "results.txt").read_text().splitlines()
                   if line and not line.startswith("#") and len(line.split(None, 1)) == 2)
    log = (out / "synth.log").read_text() if (out / "synth.log").exists() else ""
    estimate = re.search(r"\[FLOW-040\] (.*)", log)
    print(f"standard cells      {total}")
    print(f"logic cells         {total - buffers} (buffers and ties aside)")
    print(f"registers           {results.get('registers', '?')}")
    print(f"area um2            {results.get('area', '?')}")
    print(f"SLVT share          {100.0 * slvt / max(total, 1):.1f} %")
    print(f"worst slack ps      {results.get('worst', '?').replace('slack ', '')} (ideal clocks)")
    print(f"estimate            {estimate.group(1) if estimate else 'none'}")
    if total == 0:
        sys.exit("no standard cells found in cells.txt")


if __name__ == "__main__":
    main()

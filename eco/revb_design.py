#!/usr/bin/env python3
"""Revision B's design description of one level, from revision A's."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="revision A's description, designs/LEVEL.json")
    parser.add_argument("--rtl", required=True, help="folder of the patched RTL")
    parser.add_argument("--added", nargs="*", default=[], help="files that only revision B has, as rtl/NAME.sv")
    parser.add_argument("--bench", required=True, help="copy of the bench that leaves the field out")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    design = json.loads(args.design.read_text())

    def patched(path):
        return args.rtl + path[len("rtl"):] if path.startswith("rtl/") else path

    # The added files go first, since the RTL files of a level are listed
    # leaves before the modules that use them.
    design["files"] = [patched(path) for path in args.added + design["files"]]
    bench = design["bench"]
    if "tb/cab_tb.sv" not in bench["files"]:
        raise SystemExit(f"{args.design}: the bench has no tb/cab_tb.sv to replace")
    bench["files"] = [args.bench if path == "tb/cab_tb.sv" else patched(path) for path in bench["files"]]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()

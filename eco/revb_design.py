#!/usr/bin/env python3
"""Revision B's design description of one level, from revision A's."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="revision A's description, designs/LEVEL.json")
    parser.add_argument("--copy", required=True, help="folder of the patched copy, with rtl/, tb/, model/ and tests/cases/")
    parser.add_argument("--added", nargs="*", default=[], help="files that only revision B has, as rtl/NAME.sv")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    copy = args.copy.rstrip("/")
    patched = {"tb/cab_tb.sv", "model/cab_model.py"}

    def in_copy(path):
        if path.startswith("rtl/") or path in patched:
            return f"{copy}/{path}"
        return path

    # The added files go first, since the RTL files of a level are listed
    # leaves before the modules that use them.
    design["files"] = [in_copy(path) for path in args.added + design["files"]]
    design["model"] = in_copy(design["model"])

    bench = design["bench"]
    if "tb/cab_tb.sv" not in bench["files"] or bench["data"] != ["tests/cases"]:
        raise SystemExit(f"{args.design}: the bench no longer reads tb/cab_tb.sv and tests/cases")
    bench["files"] = [in_copy(path) for path in bench["files"]]

    # Revision B's cases are generated into the copy, and the bench finds
    # them there through +cases.
    cases = f"{copy}/tests/cases"
    bench["data"] = [cases]
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()

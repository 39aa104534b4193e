#!/usr/bin/env python3
"""Writes the eqcheck job that proves a level's netlist against the reference of its RTL.

eqcheck refuses paths through a symbolic link and inputs in its own folder, so the
job is written into the real build folder of the level and names its inputs one
folder below it.
"""

import argparse
from pathlib import Path


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="the level's build folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="relative to the folder")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    args = parser.parse_args()

    folder = Path(args.folder).resolve()
    reference = "synth/reference.v"
    boxes = reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - {quoted([reference, boxes])}",
        f"  - {quoted([args.netlist, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(str(Path(lib).resolve()) for lib in args.libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks)}",
        "hints: ['synth/hints']",
        "constants: {scan_en: 0}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'equiv/report.json'",
        "log_file: 'equiv/equiv.log'",
    ]
    if len(args.clocks) > 1:
        lines.append("control_rule: off")
    (folder / "equiv").mkdir(exist_ok=True)
    (folder / "equiv.yaml").write_text("\n".join(lines) + "\n")
    print(folder / "equiv.yaml")


if __name__ == "__main__":
    main()

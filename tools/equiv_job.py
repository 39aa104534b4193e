#!/usr/bin/env python3
"""Writes the eqcheck job that proves a level's netlist against the reference of its RTL.

eqcheck refuses paths through a symbolic link and inputs in its own folder, so the
job is written into a real folder (the level's build folder, or the folder of the
layout check) and names its inputs one folder below it.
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
    parser.add_argument("--reference", default="synth/reference.v", help="relative to the folder")
    parser.add_argument("--hints", nargs="*", default=["synth/hints"],
                        help="relative to the folder, or absolute")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--reset", nargs="*", default=[], metavar="PORT=VALUE",
                        help="resets held at their active value from power-up")
    parser.add_argument("--reset-cycles", type=int, default=16)
    parser.add_argument("--golden-netlist", action="store_true",
                        help="the golden is a netlist of the level with the same register names")
    parser.add_argument("--constants", nargs="*", default=["scan_en=0"], metavar="PORT=VALUE",
                        help="inputs held at a value, scan_en=0 by default")
    parser.add_argument("--option", nargs="*", default=[], metavar="KEY=VALUE",
                        help="further keys of the job, written as they are")
    args = parser.parse_args()

    folder = Path(args.folder).resolve()
    reference = args.reference
    boxes = reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - {quoted([reference, boxes])}",
        f"  - {quoted([args.netlist, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(str(Path(lib).resolve()) for lib in args.libs)}",
    ]
    # Between two netlists the registers are compared one by one, by name. The
    # buffers that repair puts on the reset path count as pulses to the control
    # rule, which is therefore left off.
    if args.golden_netlist:
        lines.append("control_rule: off")
    else:
        lines += ["mode: replace", "golden_x: free", "coarse_cells: true"]
    lines.append(f"clock: {quoted(args.clocks)}")
    if args.constants:
        held = ", ".join(item.replace("=", ": ") for item in args.constants)
        lines.append(f"constants: {{{held}}}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'equiv/report.json'",
        "log_file: 'equiv/equiv.log'",
    ]
    if args.hints and not args.golden_netlist:
        lines.append(f"hints: {quoted(args.hints)}")
    if args.reset and not args.golden_netlist:
        held = ", ".join(item.replace("=", ": ") for item in args.reset)
        lines.append(f"reset: {{{held}}}")
        lines.append(f"reset_cycles: {args.reset_cycles}")
    if len(args.clocks) > 1 and not args.golden_netlist:
        lines.append("control_rule: off")
    for item in args.option:
        key, value = item.split("=", 1)
        lines.append(f"{key}: {value}")
    (folder / "equiv").mkdir(exist_ok=True)
    (folder / "equiv.yaml").write_text("\n".join(lines) + "\n")
    print(folder / "equiv.yaml")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hold the figures of level.tcl and flat_timing.tcl to the block's targets.

Each figures file is named CORNER_MODE.txt. A missing file, figure or report
fails, and so does any figure over its target.
"""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path


def read_figures(path):
    figures = {}
    gaps = []
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["figure"]:
            figures[words[1]] = float(words[2])
        elif words[:1] == ["gap"]:
            gaps.append((words[1], words[2], float(words[3]), float(words[4])))
    return figures, gaps


def sdc_clock_slew_limit(paths):
    """Tightest set_max_transition on clock paths in the SDC files, in ps."""
    limits = []
    for path in paths:
        for line in Path(path).read_text().splitlines():
            line = line.split("#")[0]
            if re.match(r"\s*set_max_transition\b", line) and "-clock_path" in line:
                value = re.search(r"set_max_transition\s+(?:-\S+\s+)*?([\d.]+)", line)
                if not value:
                    raise SystemExit(f"{path}: can't read the limit in '{line.strip()}'")
                limits.append(float(value.group(1)))
    return min(limits, default=None)


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def report(self, text):
        print(f"INFO {text}")


def load(paths, results):
    runs = {}
    for path in paths:
        if not path.exists():
            results.check(False, f"{path} does not exist")
            continue
        runs[path.stem] = read_figures(path)
    return runs


def check_level(args, results):
    runs = load(args.figures, results)
    if not runs:
        return
    figures, gaps = runs[sorted(runs)[0]]

    # Area and Vt
    for name in ("utilization_pct", "slvt_pct"):
        if name not in figures:
            results.check(False, f"{name} was not measured")
            return
    low, high = args.utilization
    utilization = figures["utilization_pct"]
    if args.level == "cab_slice":
        results.check(low <= utilization <= high,
                      f"utilization {utilization:.2f} % ({figures['cell_area_um2']:.0f} um2 of cells), target {low} to {high} %")
    else:
        results.report(f"utilization {utilization:.2f} % ({figures['cell_area_um2']:.0f} um2 of cells), no target at the top")
    results.check(figures["slvt_pct"] <= args.slvt_max,
                  f"SLVT {figures['slvt_pct']:.2f} % of {figures['cells']:.0f} cells, at most {args.slvt_max} %")

    # Plain channels
    plain = [gap for gap in gaps if gap[3] < args.floor_share]
    for first, second, width, share in gaps:
        kind = "plain channel" if share < args.floor_share else "floor"
        results.report(f"gap {first} to {second}: {width:.2f} um, {100 * share:.0f} % logic, {kind}")
    widest = max(plain, key=lambda gap: gap[2], default=None)
    if widest:
        results.check(widest[2] <= args.channel_max + 1e-3,
                      f"widest plain channel {widest[2]:.2f} um ({widest[0]} to {widest[1]}), at most {args.channel_max} um")
    else:
        results.report("no plain channel")

    # Clocks at every corner and mode
    slew_limit = sdc_clock_slew_limit(args.sdc)
    if args.max_clock_slew_ps is not None:
        slew_limit = min(slew_limit or args.max_clock_slew_ps, args.max_clock_slew_ps)
    for run, (figures, _) in sorted(runs.items()):
        check_clocks(run, figures, slew_limit, args.max_skew_ps, results)

    # Static drop
    if args.ir:
        check_ir(args.ir, args.ir_limits, results)


def check_clocks(run, figures, slew_limit, max_skew, results):
    clocks = sorted({match.group(1) for match in (re.match(r"clock_(.+)_skew_ps$", name) for name in figures) if match})
    if not clocks:
        results.check(False, f"{run}: no clock was measured (no tree, or ideal clocks)")
        return
    for clock in clocks:
        skew = figures[f"clock_{clock}_skew_ps"]
        text = (f"{run}: {clock} insertion delay {figures[f'clock_{clock}_latency_min_ps']:.1f} to "
                f"{figures[f'clock_{clock}_latency_max_ps']:.1f} ps over {figures[f'clock_{clock}_registers']:.0f} registers, "
                f"skew {skew:.1f} ps")
        if max_skew is None:
            results.report(text + ", no bound")
        else:
            results.check(skew <= max_skew, text + f", at most {max_skew} ps")
    slew = figures.get("clock_slew_max_ps")
    if slew is None:
        results.check(False, f"{run}: the clock network slew was not measured")
    elif slew_limit is None:
        results.report(f"{run}: clock network slew up to {slew:.1f} ps, the constraints set no limit")
    else:
        results.check(slew <= slew_limit, f"{run}: clock network slew up to {slew:.1f} ps, at most {slew_limit} ps")


def check_ir(reports, limits_files, results):
    drops = []
    limits = [tomllib.loads(Path(path).read_text())["limits"]["ir_drop_pct"] for path in limits_files]
    for path, limit in zip(reports, limits):
        if not path.exists():
            results.check(False, f"static drop: {path} does not exist")
            continue
        report = json.loads(path.read_text())
        ir = report.get("checks", {}).get("ir")
        drop = report.get("figures", {}).get("ir_drop_pct")
        if ir is None or drop is None or ir.get("status") not in ("pass", "fail", "open"):
            results.check(False, f"static drop: {path} holds no measured ir_drop_pct")
            continue
        # A level above a hardened block takes the block's power from the block's
        # own run, so its drop means nothing when that run is missing.
        levels = report.get("checks", {}).get("levels")
        if levels is not None and levels.get("status") not in ("pass", "open", "n/a"):
            results.check(False, f"static drop of {report.get('name')}: its levels check is {levels.get('status')}, "
                                 "so the power of the blocks below it may be missing")
            continue
        drops.append(drop)
        results.check(drop <= limit, f"static drop of {report.get('name')} {drop:.3f} %, at most its share of {limit} %")
    if len(reports) > 1 and len(drops) == len(reports):
        results.check(sum(drops) <= sum(limits) + 1e-9,
                      f"static drop of the levels together {sum(drops):.3f} %, at most {sum(limits)} %")


def check_flat(args, results):
    runs = load(args.figures, results)
    for run, (figures, _) in sorted(runs.items()):
        for kind in ("setup", "hold"):
            name = f"{kind}_slack_ps"
            if name not in figures:
                results.check(False, f"flat {run}: no {kind} slack")
                continue
            results.check(figures[name] >= 0, f"flat {run}: worst {kind} slack {figures[name]:.1f} ps "
                          f"(total negative {figures[f'{kind}_tns_ps']:.1f} ps) over {figures['cells']:.0f} cells")
        if "clock_clk_skew_ps" in figures:
            results.report(f"flat {run}: clk insertion delay {figures['clock_clk_latency_min_ps']:.1f} to "
                           f"{figures['clock_clk_latency_max_ps']:.1f} ps over {figures['clock_clk_registers']:.0f} "
                           f"registers, skew {figures['clock_clk_skew_ps']:.1f} ps")
        else:
            results.report(f"flat {run}: clocks ideal, no insertion delay")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["cab_slice", "cab", "flat"])
    parser.add_argument("--figures", type=Path, nargs="+", required=True, help="CORNER_MODE.txt files")
    parser.add_argument("--sdc", nargs="*", default=[], help="the level's constraints, for a clock slew limit")
    parser.add_argument("--ir", type=Path, nargs="*", default=[], help="sign-off reports of the levels")
    parser.add_argument("--ir-limits", nargs="*", default=[], help="each level's limits file, which gives its share of the drop")
    parser.add_argument("--utilization", type=float, nargs=2, default=(58.0, 64.0))
    parser.add_argument("--slvt-max", type=float, default=35.0)
    parser.add_argument("--channel-max", type=float, default=12.0)
    parser.add_argument("--floor-share", type=float, default=0.05,
                        help="a gap whose area is this much under logic cells is placement floor")
    parser.add_argument("--max-skew-ps", type=float)
    parser.add_argument("--max-clock-slew-ps", type=float)
    args = parser.parse_args()
    if len(args.ir) != len(args.ir_limits):
        parser.error("give one --ir-limits file for each --ir report")

    results = Results()
    if args.level == "flat":
        check_flat(args, results)
    else:
        check_level(args, results)
    print(f"{args.level}: {results.passed} passed, {results.failed} failed")
    return 1 if results.failed or not results.passed else 0


if __name__ == "__main__":
    sys.exit(main())

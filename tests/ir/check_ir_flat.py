#!/usr/bin/env python3
"""Inputs and verdict of the flat static IR drop of the top (ir_flat.tcl).

prepare writes the supply, the bumps and each instance's power for the Tcl
script. judge reads its voltage files, and fails on a missing file, a line it
can't read, a solver error or a drop over the limit.
"""

import argparse
import csv
import gzip
import re
import sys
import tomllib
from pathlib import Path

NETS = ("VDD", "VSS")


def supply_volts(liberty):
    """The nominal voltage of the typical corner, which sign-off's IR check takes as the supply."""
    opener = gzip.open if liberty.endswith(".gz") else open
    with opener(liberty, "rt") as stream:
        match = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", stream.read())
    if not match:
        raise SystemExit(f"{liberty} states no nom_voltage")
    return float(match.group(1))


def read_watts(path, macro_mw):
    """{instance: watts} from sign-off's power/instances.tsv, with each SRAM's fixed power added."""
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    if not {"instance", "cell", "total_w"} <= set(header):
        raise SystemExit(f"{path}: no instance, cell and total_w columns")
    watts = {}
    for number, line in enumerate(lines[1:], 2):
        fields = dict(zip(header, line.split("\t")))
        try:
            if len(line.split("\t")) != len(header) or fields["instance"] in watts:
                raise ValueError
            watts[fields["instance"]] = float(fields["total_w"]) + macro_mw.get(fields["cell"], 0.0) / 1e3
        except ValueError:
            raise SystemExit(f"{path} line {number}: can't read '{line}'")
    if not watts:
        raise SystemExit(f"{path}: no instances")
    return watts


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    limits = [tomllib.loads(Path(path).read_text()) for path in args.limits]
    for name, path, limit in zip(("top", "slice"), (args.top_power, args.slice_power), limits):
        watts = read_watts(path, limit.get("power", {}).get("macro_mw", {}))
        (out / f"{name}_watts.tsv").write_text("".join(f"{instance}\t{value!r}\n" for instance, value in watts.items()))

    sources = tomllib.loads(Path(args.sources).read_text()).get("power", {}).get("sources", {})
    bumps = []
    for net in NETS:
        points = sources.get(net, [])
        if not points or any(len(point) != 3 or point[0] != "M9" for point in points):
            raise SystemExit(f"{args.sources}: sources.{net} must be a list of [\"M9\", x, y]")
        bumps.append(f"{net} {{" + " ".join(f"{{{float(x)} {float(y)}}}" for _, x, y in points) + "}")
    (out / "settings.tcl").write_text(f"set supply_volts {supply_volts(args.liberty)}\nset bumps {{{' '.join(bumps)}}}\n")


def read_boxes(path):
    boxes = {}
    for line in path.read_text().splitlines():
        name, *corners = line.split("\t")
        boxes[name] = tuple(map(float, corners))
    if not boxes:
        raise ValueError(f"{path} names no slice")
    return boxes


def read_drops(path, supply, net):
    """(drop in % of the supply, x, y, instance) at every instance pin of the net."""
    drops = []
    with open(path, newline="") as stream:
        rows = csv.DictReader(stream)
        for row in rows:
            try:
                volts = float(row["Voltage"])
                drops.append((100 * (supply - volts if net == "VDD" else volts) / supply,
                              float(row["X location"]), float(row["Y location"]), row["Instance"].replace("\\", "")))
            except (KeyError, TypeError, ValueError):
                raise ValueError(f"{path} line {rows.line_num}: can't read {row}")
    if not drops:
        raise ValueError(f"{path} holds no voltages")
    return drops


def judge(args):
    folder = Path(args.folder)
    top_limit, slice_limit = (tomllib.loads(Path(path).read_text())["limits"]["ir_drop_pct"] for path in args.limits)
    supply = supply_volts(args.liberty)
    failed = []

    def check(ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        if not ok:
            failed.append(text)

    print(f"Flat static IR drop in {folder}, supply {supply:.3f} V")
    try:
        for line in (folder / "flatten.txt").read_text().splitlines():
            print(f"INFO {line}")
        faults = [line for line in (folder / "ir_flat.log").read_text().splitlines()
                  if re.search(r"\[ERROR|\[WARNING PSM-|^Error", line)]
        check(not faults, "solver: " + ("no error or warning" if not faults else "; ".join(faults[:3])))
        boxes = read_boxes(folder / "slices.tsv")
        for net in NETS:
            drops = read_drops(folder / f"{net}.voltage.csv", supply, net)
            areas = {name: [] for name in ("top", *boxes)}
            for drop in drops:
                inside = [name for name, (x0, y0, x1, y1) in boxes.items() if x0 <= drop[1] <= x1 and y0 <= drop[2] <= y1]
                areas[inside[0] if inside else "top"].append(drop)
            # A slice cell sees the top's drop and the slice's own, so its
            # area is held to the sum of both shares.
            for name, found in areas.items():
                limit = top_limit if name == "top" else top_limit + slice_limit
                if not found:
                    check(False, f"{net} {name}: no voltages")
                    continue
                worst = max(found)
                average = sum(drop[0] for drop in found) / len(found)
                check(worst[0] <= limit, f"{net} {name}: worst drop {worst[0]:.3f} % at ({worst[1]:.2f}, {worst[2]:.2f}) um "
                      f"on {worst[3]}, at most {limit:g} %; average {average:.3f} % over {len(found)} pins")
            worst = max(drops)
            print(f"INFO {net} worst drop {worst[0]:.3f} % ({1e3 * supply * worst[0] / 100:.2f} mV) at "
                  f"({worst[1]:.2f}, {worst[2]:.2f}) um on {worst[3]}; average {sum(d[0] for d in drops) / len(drops):.3f} %")
    except (OSError, ValueError, KeyError) as error:
        check(False, f"can't read the results: {error}")
    print(f"{len(failed)} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare")
    step.add_argument("--top-power", required=True)
    step.add_argument("--slice-power", required=True)
    step.add_argument("--sources", required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("judge")
    step.add_argument("--folder", required=True)
    for step in steps.choices.values():
        step.add_argument("--limits", nargs=2, required=True, metavar=("TOP", "SLICE"))
        step.add_argument("--liberty", required=True, help="a cell library of the typical corner")
    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Fail on what the layout stages leave wrong that signoff/pending doesn't list.

Placement: negative setup slack (key placed_slack_LEVEL). Routed level, from
the final stage: negative setup or hold slack on extracted wires (keys
routed_slack_LEVEL and routed_hold_LEVEL), wiring faults or router markers,
supply faults, unconstrained endpoints or other gaps in the constraints, and
constraints that match nothing. A missing log or report line fails.
"""
import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def worst_slacks(text):
    found = {}
    for kind, value in re.findall(r"^worst slack (max|min) (-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$", text, re.M):
        found[kind] = float(value)
    return found.get("max"), found.get("min")


class Level:
    def __init__(self, name, build, keys):
        self.name = name
        self.build = build
        self.keys = keys
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        print(f"FAIL {self.name}: {text}")

    def slack(self, value, what, key):
        if value is None:
            self.fail(f"no {what} in the log")
        elif value < 0 and key not in self.keys:
            self.fail(f"{what} {value:.1f} ps is negative and signoff/pending has no {key}")
        else:
            note = " (listed as pending)" if value < 0 else ""
            print(f"PASS {self.name}: {what} {value:.1f} ps{note}")

    def read(self, name):
        path = self.build / name
        if not path.exists():
            self.fail(f"no {path}")
            return None
        return path.read_text(errors="replace")

    def unmatched(self, text, stage):
        # read_sdc reports a name that matches nothing as a warning.
        for line in text.splitlines():
            if re.search(r"\[WARNING STA-\d+\].*(not found|matches nothing|no (pins|ports|cells|nets|clocks) match)", line):
                self.fail(f"{stage}: a constraint matches nothing: {line.strip()}")

    def placed(self):
        text = self.read("2_place.log")
        if text is None:
            return
        setup, _ = worst_slacks(text)
        self.slack(setup, "placed setup slack", f"placed_slack_{self.name}")
        self.unmatched(text, "placement")

    def routed(self):
        text = self.read("5_final.log")
        if text is None:
            return
        self.unmatched(text, "final")
        wiring = re.search(r"^final: (\d+) wiring faults, (\d+) router markers$", text, re.M)
        if not wiring:
            self.fail("the final stage gives no wiring check")
        elif wiring.group(1) != "0" or wiring.group(2) != "0":
            self.fail(f"{wiring.group(1)} wiring faults and {wiring.group(2)} router markers")
        else:
            print(f"PASS {self.name}: no wiring faults or router markers")
        for net in ("vdd", "vss"):
            if (self.build / f"5_final_grid_{net}.rpt").exists():
                self.fail(f"supply faults in 5_final_grid_{net}.rpt")
        if re.search(r"\[ERROR PSM-\d+\]", text):
            self.fail("the supply check stopped")
        setup_report = self.read("5_final_setup.rpt")
        if setup_report is not None:
            gaps = [line.strip() for line in setup_report.splitlines() if re.match(r"\s*Warning:", line)]
            if gaps:
                self.fail(f"constraint gaps: {gaps[0]}" + (f" and {len(gaps) - 1} more" if len(gaps) > 1 else ""))
            else:
                print(f"PASS {self.name}: no unconstrained endpoints or other constraint gaps")
        setup, hold = worst_slacks(text)
        self.slack(setup, "routed setup slack", f"routed_slack_{self.name}")
        self.slack(hold, "routed hold slack", f"routed_hold_{self.name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--stages", nargs="+", default=["placed", "routed"], choices=["placed", "routed"])
    args = parser.parse_args()

    keys = pending_keys(Path(args.pending))
    failed = 0
    for name in args.levels:
        level = Level(name, Path(args.build) / name, keys)
        for stage in args.stages:
            getattr(level, stage)()
        failed += bool(level.failures)
    print(f"{len(args.levels) - failed} levels passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

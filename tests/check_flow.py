#!/usr/bin/env python3
"""Fail on negative placed slack or a placement that a stage left unreported.

A level whose slack is negative passes only while signoff/pending lists it
under the key placed_slack_LEVEL.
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


def placed_slack(log):
    setup = hold = None
    for line in log.read_text().splitlines():
        match = re.match(r"worst slack (max|min) (-?[0-9.]+(?:e[-+]?[0-9]+)?)$", line.strip())
        if match:
            value = float(match.group(2))
            if match.group(1) == "max":
                setup = value
            else:
                hold = value
    return setup, hold


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    keys = pending_keys(Path(args.pending))
    failures = 0
    for level in args.levels:
        log = Path(args.build) / level / "2_place.log"
        if not log.exists():
            print(f"FAIL {level}: no placement log {log}")
            failures += 1
            continue
        setup, hold = placed_slack(log)
        if setup is None:
            print(f"FAIL {level}: no setup slack in {log}")
            failures += 1
            continue
        listed = f"placed_slack_{level}" in keys
        if setup < 0 and not listed:
            print(f"FAIL {level}: placed setup slack {setup:.1f} ps is negative and not listed in {args.pending}")
            failures += 1
        else:
            note = " (listed as pending)" if setup < 0 else ""
            print(f"PASS {level}: placed setup slack {setup:.1f} ps{note}, hold {hold} ps before the clock tree")
    print(f"{len(args.levels) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

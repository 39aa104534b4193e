#!/usr/bin/env python3
"""Table of revision B's throughput runs from their logs."""

import argparse
import os
import re
import sys

SPAN = re.compile(r"^steady state: (\d+) clusters in (\d+) cycles \(steps (\d+) to (\d+)\)")
STEP = re.compile(r"^probe: step (\d+) beats (\d+) to (\d+), results (-?\d+) to (-?\d+)")
EMPTY = re.compile(r"^probe: slice (\d+) lane (\d+) empty from cycle (\d+) for (\d+) cycles")
IDLE = re.compile(r"^probe: slice (\d+) results idle from cycle (\d+) for (\d+) cycles")


def read_run(path, steps):
    if not os.path.exists(path):
        raise ValueError("no log")
    spans = {}
    results = {}
    empty = {}
    idle = {}
    passed = False
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                passed = True
            match = SPAN.match(line)
            if match:
                clusters, cycles, first, last = map(int, match.groups())
                spans[(first, last)] = (clusters, cycles)
            match = STEP.match(line)
            if match:
                results[int(match.group(1))] = int(match.group(4))
            match = EMPTY.match(line)
            if match:
                slice_index, lane, start, length = map(int, match.groups())
                empty.setdefault((slice_index, lane), []).append((start, length))
            match = IDLE.match(line)
            if match:
                slice_index, start, length = map(int, match.groups())
                idle.setdefault(slice_index, []).append((start, length))
    if not passed:
        raise ValueError("no BENCH PASS")
    needed = [(2, 4), (2, steps - 1)] + [(s, s) for s in range(1, steps)]
    missing = [span for span in needed if span not in spans]
    if missing:
        raise ValueError("no figure for steps %s" % ", ".join("%d to %d" % span for span in missing))
    if 2 not in results or steps not in results:
        raise ValueError("no probe timeline")
    return spans, results, empty, idle


def in_window(stretches, start, end):
    return sum(length for first, length in stretches if start <= first < end)


def window(spans, first, last):
    """Clusters and cycles of steps first to last, from the spans of single steps."""
    clusters = sum(spans[(s, s)][0] for s in range(first, last + 1))
    cycles = sum(spans[(s, s)][1] for s in range(first, last + 1))
    return clusters, cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--lanes", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--caps", type=int, nargs="+", default=[2, 3, 4, 5, 6])
    parser.add_argument("--steps", type=int, default=24)
    args = parser.parse_args()
    steps = args.steps
    windows = [(2, 4), (2, 11), (2, steps - 1)] if steps > 12 else [(2, 4), (2, steps - 1)]

    header = ["lanes", "cap"]
    for first, last in windows:
        header += ["%d-%d /kcycle" % (first, last), "cycles"]
    header += ["step spans", "lane empty", "results idle"]
    rows = []
    failed = []
    for lanes in args.lanes:
        for cap in args.caps:
            path = os.path.join(args.folder, "lanes_%d" % lanes, "cap%d.log" % cap)
            try:
                spans, results, empty, idle = read_run(path, steps)
            except ValueError as error:
                failed.append("%s: %s" % (path, error))
                continue

            # The bench's own sums must equal the sums of its single steps.
            for first, last in [(2, 4), (2, steps - 1)]:
                if window(spans, first, last) != spans[(first, last)]:
                    failed.append("%s: steps %d to %d do not add up" % (path, first, last))

            # clusters per 1,000 cycles at the node, and cycles per cluster a slice
            row = [str(lanes), str(cap)]
            for first, last in windows:
                clusters, cycles = window(spans, first, last)
                row += ["%.1f" % (clusters * 1000 / cycles), "%.2f" % (cycles / (clusters / 4))]
            row.append("/".join(str(span) for span in sorted({spans[(s, s)][1] for s in range(2, steps)})))

            # Stretches from the first result of step 2 to the first result of
            # the last step, in cycles a step, for the worst lane or slice
            start, end = results[2], results[steps]
            lane_empty = max(in_window(stretches, start, end) for stretches in empty.values()) if empty else 0
            results_idle = max(in_window(stretches, start, end) for stretches in idle.values()) if idle else 0
            row += ["%.0f" % (lane_empty / (steps - 2)), "%.0f" % (results_idle / (steps - 2))]
            rows.append(row)

    widths = [max([len(header[i])] + [len(row[i]) for row in rows]) for i in range(len(header))]
    print("  ".join(cell.rjust(width) for cell, width in zip(header, widths)))
    for row in rows:
        print("  ".join(cell.rjust(width) for cell, width in zip(row, widths)))
    print("/kcycle: clusters per 1,000 cycles at the node; cycles: cycles per cluster in one slice")
    print("lane empty, results idle: cycles a step in stretches of 8 cycles or more, worst lane or slice")
    for line in failed:
        print("FAILED " + line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

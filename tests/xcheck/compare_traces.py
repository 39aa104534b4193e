#!/usr/bin/env python3
"""Compares the output traces of the start-state check, each against the first.

Usage: python3 tests/xcheck/compare_traces.py REFERENCE.trace OTHER.trace ...
"""

import argparse
import os
import sys


def read_trace(path):
    lines = []
    with open(path) as stream:
        for text in stream:
            words = text.split()
            if len(words) < 2:
                continue
            fields = [tuple(word.split("=", 1)) for word in words[2:]]
            lines.append((words[0], int(words[1]), fields))
    return lines


def run_name(path):
    return os.path.splitext(os.path.basename(path))[0]


def describe(value, other):
    """Short values are shown whole, wide data by the span of bits that differ."""
    if len(value) <= 8 and len(other) <= 8:
        return "%s against %s" % (value, other)
    try:
        differ = int(value, 16) ^ int(other, 16)
    except ValueError:
        return "%s against %s" % (value, other)
    return "bits %d to %d differ" % ((differ & -differ).bit_length() - 1, differ.bit_length() - 1)


def first_difference(reference, other):
    """The first field that differs, as (clock, cycle, output, text)."""
    for (clock, cycle, fields), (other_clock, other_cycle, other_fields) in zip(reference, other):
        if (clock, cycle) != (other_clock, other_cycle):
            return clock, cycle, "line", "%s cycle %d against %s cycle %d" % (clock, cycle, other_clock, other_cycle)
        if fields == other_fields:
            continue
        values = dict(fields)
        other_values = dict(other_fields)
        for name in list(values) + [n for n in other_values if n not in values]:
            if values.get(name) != other_values.get(name):
                if name not in values:
                    return clock, cycle, name, "absent against %s" % other_values[name]
                if name not in other_values:
                    return clock, cycle, name, "%s against absent" % values[name]
                return clock, cycle, name, describe(values[name], other_values[name])
    if len(reference) != len(other):
        shorter = reference if len(reference) < len(other) else other
        clock, cycle = shorter[-1][:2] if shorter else ("core", 0)
        return clock, cycle, "end", "%d lines against %d" % (len(reference), len(other))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("traces", nargs="+")
    args = parser.parse_args()
    if len(args.traces) < 2:
        print("XINIT FAIL: at least two traces are needed")
        return 1

    traces = {}
    for path in args.traces:
        if not os.path.isfile(path):
            print("XINIT FAIL: no trace %s" % path)
            return 1
        traces[run_name(path)] = read_trace(path)
    names = list(traces)
    reference = traces[names[0]]
    core = [line for line in reference if line[0] == "core"]
    ring = [line for line in reference if line[0] == "ring"]
    if not core or not ring:
        print("XINIT FAIL: the trace of %s has %d core and %d ring cycles" % (names[0], len(core), len(ring)))
        return 1
    release = {"core": core[0][1], "ring": ring[0][1]}

    # Each run against the first
    failed = False
    for name in names[1:]:
        other = traces[name]
        found = first_difference(reference, other)
        if found is None:
            print("XINIT %s: alike with %s" % (name, names[0]))
            continue
        failed = True
        clock, cycle, output, text = found
        lines = sum(1 for a, b in zip(reference, other) if a != b) + abs(len(reference) - len(other))
        print("XINIT DIFF %s: %s at %s cycle %d (%d after the reset), %s (%s against %s); %d of %d lines differ"
              % (name, output, clock, cycle, cycle - release[clock], text, names[0], name, lines, len(reference)))

    if failed:
        print("XINIT FAIL: an output depends on the state before reset")
        return 1
    print("XINIT SAME: %d start states alike over %d core cycles and %d ring cycles"
          % (len(names), len(core), len(ring)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Cases for revision B's throughput runs, written by the patched case generator."""

import argparse
import importlib.util
import os


def load_generator(path):
    spec = importlib.util.spec_from_file_location("gen_cases", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def workload_at_cap(gen, cap, steps):
    """The workload run with another iteration cap, and a figure for every step."""
    m = gen.m
    case = gen.Case("cap%d" % cap, 1)

    # same clusters, order and seed as the workload run
    clusters = []
    for slice_index in range(4):
        for index in range(128):
            centre = (case.rng.uniform(-800, 800), case.rng.uniform(-800, 800), case.rng.uniform(-800, 800))
            clusters.append((slice_index, index, [4 * index + i for i in range(4)], case.molecule("methyl", centre)))
    case.load_btt()
    case.ring_write(m.REG_CAP, cap)
    case.ring_write(m.REG_TOL, 0)
    case.ring_sync()
    case.load_topology(clusters)

    for _ in range(steps):
        case.perturb()
        case.step_beats()
    case.barrier()

    # The workload run's window (steps 2 to 4), then every step but the first
    # and last, then each step alone. The bench counts a span from the first
    # result of its first step to the first result of the step after it.
    case.op(gen.OP_THROUGHPUT, 2, 4)
    case.op(gen.OP_THROUGHPUT, 2, steps - 1)
    for step in range(1, steps):
        case.op(gen.OP_THROUGHPUT, step, step)

    for s in range(4):
        case.ring_read(m.REG_STS_CLUSTERS + s)
        case.ring_read(m.REG_STS_CAPPED + s)
    case.ring_sync()
    case.write()

    # The bench compares these status reads with the block's counters.
    clusters = sum(case.model.slices[s].clusters for s in range(4))
    capped = sum(case.model.slices[s].capped for s in range(4))
    print("cap%d: %d clusters retired, %d of them at the cap" % (cap, clusters, capped))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--generator", required=True, help="the patched tests/gen_cases.py")
    parser.add_argument("--out", required=True, help="folder of the cases")
    parser.add_argument("--caps", type=int, nargs="+", default=[2, 3, 4, 5, 6])
    parser.add_argument("--steps", type=int, default=24)
    args = parser.parse_args()
    # The bench holds 65,536 expected results, and a step has 2,048.
    if not 5 <= args.steps <= 24:
        parser.error("from 5 steps (the workload run's window is steps 2 to 4) to 24 (the bench's result memory)")

    gen = load_generator(os.path.abspath(args.generator))
    gen.CASES = os.path.abspath(args.out)
    for cap in args.caps:
        workload_at_cap(gen, cap, args.steps)


if __name__ == "__main__":
    main()

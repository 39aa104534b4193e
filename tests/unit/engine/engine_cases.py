#!/usr/bin/env python3
"""Cluster cases and expected results for the engine testbench.

The model applies the interface specification, sections Constraint arithmetic
and Lanes and iterations: every bond of an iteration is corrected from the
positions at the start of the iteration, and the iteration is the last when all
bonds pass or when it is the CAP-th.
"""

import argparse
import random

# One line per record, most significant field first:
# cur 384, ref 384, bonds 192, nbonds 8, expected 384, capped 8, iterations 8.
RECORD_BITS = 384 + 384 + 192 + 8 + 384 + 8 + 8


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def correct(pa, pb, qa, qb, d2, wa, wb, tol):
    s = [sat(pa[c] - pb[c], 20) for c in range(3)]
    r = [sat(qa[c] - qb[c], 20) for c in range(3)]
    s2 = sum(v * v for v in s)
    dot = sum(s[c] * r[c] for c in range(3))
    e = d2 - s2
    passed = abs(e) <= (d2 * tol) >> 16
    if dot <= 0:
        ka = 0
        kb = 0
    else:
        log = dot.bit_length() - 1
        m = dot >> (log - 15) if log >= 15 else dot << (15 - log)
        index = (m >> 7) & 255
        y0 = (1 << 23) // (256 + index)
        q0 = (y0 * y0) >> 15
        y1 = min(2 * y0 - ((m * q0) >> 15), 65535)
        ec = sat(e, 32)
        scaled_a = ((ec * wa) >> 12) * y1
        scaled_b = ((ec * wb) >> 12) * y1
        if log >= 7:
            ka = sat(scaled_a >> (log - 7), 24)
            kb = sat(scaled_b >> (log - 7), 24)
        else:
            ka = sat(scaled_a << (7 - log), 24)
            kb = sat(scaled_b << (7 - log), 24)
    da = [(ka * r[c]) >> 22 for c in range(3)]
    db = [-((kb * r[c]) >> 22) for c in range(3)]
    return passed, da, db


def solve(cur, ref, bonds, cap, tol):
    """Return final positions, capped flag and iteration count of one cluster."""
    pos = [list(p) for p in cur]
    limit = max(cap, 1)
    iteration = 1
    while True:
        start = [list(p) for p in pos]
        all_pass = True
        for (d2, wa, wb, a, b) in bonds:
            passed, da, db = correct(start[a], start[b], ref[a], ref[b], d2, wa, wb, tol)
            all_pass = all_pass and passed
            for c in range(3):
                pos[a][c] = wrap32(pos[a][c] + da[c])
                pos[b][c] = wrap32(pos[b][c] + db[c])
        if all_pass or iteration >= limit:
            return pos, not all_pass, iteration
        iteration += 1


def weights(mass_a, mass_b):
    inv_a = 1.0 / mass_a
    inv_b = 1.0 / mass_b
    wa = round(4096 * inv_a / (2 * (inv_a + inv_b)))
    wb = round(4096 * inv_b / (2 * (inv_a + inv_b)))
    return wa, wb


def random_cluster(rng, shape):
    """Reference geometry near the bond lengths, current positions moved off it."""
    unit = 1 << 16
    centre = [rng.randint(-(1 << 30), 1 << 30) for _ in range(3)]
    if shape == "methyl":
        natoms = 4
        pairs = [(0, 1), (0, 2), (0, 3)]
        masses = [12.0, 1.0, 1.0, 1.0]
    elif shape == "chain":
        natoms = 4
        pairs = [(0, 1), (1, 2), (2, 3)]
        masses = [rng.choice([1.0, 12.0, 14.0, 16.0]) for _ in range(4)]
    elif shape == "water":
        natoms = 3
        pairs = [(0, 1), (0, 2), (1, 2)]
        masses = [16.0, 1.0, 1.0]
    elif shape == "pair":
        natoms = 2
        pairs = [(0, 1)]
        masses = [rng.choice([1.0, 12.0]), rng.choice([1.0, 16.0])]
    elif shape == "two":
        natoms = rng.choice([3, 4])
        pairs = [(0, 1), (0, 2)] if rng.random() < 0.5 else [(1, 0), (2, 1)]
        masses = [rng.choice([1.0, 12.0, 14.0]) for _ in range(4)]
    else:
        raise ValueError(shape)

    ref = []
    for i in range(4):
        spread = unit if i < natoms else 4 * unit
        ref.append([centre[c] + rng.randint(-spread, spread) for c in range(3)])
    jitter = rng.choice([unit // 400, unit // 100, unit // 30])
    cur = [[ref[i][c] + rng.randint(-jitter, jitter) for c in range(3)] for i in range(4)]
    for i in range(natoms, 4):
        cur[i] = [rng.randint(-(1 << 31), (1 << 31) - 1) for _ in range(3)]

    bonds = []
    for (a, b) in pairs:
        length2 = sum((ref[a][c] - ref[b][c]) ** 2 for c in range(3))
        d2 = min(int(length2 * rng.uniform(0.98, 1.02)), (1 << 36) - 1)
        wa, wb = weights(masses[a], masses[b])
        bonds.append((d2, wa, wb, a, b))
    return cur, ref, bonds


def pack_position(p):
    return sum((p[c] & 0xFFFFFFFF) << (32 * c) for c in range(3))


def pack_record(cur, ref, bonds, expected, capped, iterations):
    fields = []
    fields.append((sum(pack_position(cur[i]) << (96 * i) for i in range(4)), 384))
    fields.append((sum(pack_position(ref[i]) << (96 * i) for i in range(4)), 384))
    bond_word = 0
    for index, (d2, wa, wb, a, b) in enumerate(bonds):
        entry = d2 | (wa << 36) | (wb << 48) | (a << 60) | (b << 62)
        bond_word |= entry << (64 * index)
    fields.append((bond_word, 192))
    fields.append((len(bonds), 8))
    fields.append((sum(pack_position(expected[i]) << (96 * i) for i in range(4)), 384))
    fields.append((int(capped), 8))
    fields.append((iterations, 8))
    word = 0
    for value, bits in fields:
        word = (word << bits) | value
    return f"{word:0{RECORD_BITS // 4}x}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mix", choices=["mixed", "methyl", "chain"], default="mixed")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--cap", type=int, default=8)
    parser.add_argument("--tol", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    shapes = {"mixed": ["methyl", "chain", "water", "pair", "two"],
              "methyl": ["methyl"], "chain": ["chain"]}[args.mix]
    lines = []
    histogram = {}
    for _ in range(args.count):
        cur, ref, bonds = random_cluster(rng, rng.choice(shapes))
        expected, capped, iterations = solve(cur, ref, bonds, args.cap, args.tol)
        histogram[iterations] = histogram.get(iterations, 0) + 1
        lines.append(pack_record(cur, ref, bonds, expected, capped, iterations))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    spread = " ".join(f"{k}:{histogram[k]}" for k in sorted(histogram))
    print(f"{args.out}: {args.count} clusters, cap {args.cap}, tol {args.tol}, iterations {spread}")


if __name__ == "__main__":
    main()

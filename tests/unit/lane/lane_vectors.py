#!/usr/bin/env python3
"""Reference model of the constraint arithmetic and vector writer for the lane testbench.

The model follows the interface specification, section Constraint arithmetic,
with Python integers, so it shares nothing with the RTL but the text.
"""

import argparse
import random

VECTOR_BITS = 600
MARK_BIT = 599


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def correct_bond(pa, pb, qa, qb, d2, wa, wb, tol):
    s = [sat(pa[c] - pb[c], 20) for c in range(3)]
    r = [sat(qa[c] - qb[c], 20) for c in range(3)]
    info = {"pass": False, "dot<=0": False, "L<7": False, "L<15": False,
            "s or r sat": any(abs(v) >= (1 << 19) for v in s + r),
            "ec sat": sat(d2 - sum(v * v for v in s), 32) != d2 - sum(v * v for v in s),
            "ka or kb sat": False}
    s2 = sum(v * v for v in s)
    dot = sum(s[c] * r[c] for c in range(3))
    e = d2 - s2
    passed = abs(e) <= (d2 * tol) >> 16
    info["pass"] = passed

    if dot <= 0:
        ka = 0
        kb = 0
        info["dot<=0"] = True
    else:
        log = dot.bit_length() - 1
        info["L<7"] = log < 7
        info["L<15"] = log < 15
        m = dot >> (log - 15) if log >= 15 else dot << (15 - log)
        assert (1 << 15) <= m < (1 << 16)
        i = (m >> 7) & 255
        y0 = (1 << 23) // (256 + i)
        q0 = (y0 * y0) >> 15
        y1 = min(2 * y0 - ((m * q0) >> 15), 65535)
        ec = sat(e, 32)
        big_a = ((ec * wa) >> 12) * y1
        big_b = ((ec * wb) >> 12) * y1
        if log >= 7:
            ka = sat(big_a >> (log - 7), 24)
            kb = sat(big_b >> (log - 7), 24)
        else:
            ka = sat(big_a << (7 - log), 24)
            kb = sat(big_b << (7 - log), 24)
        info["ka or kb sat"] = abs(ka) >= (1 << 23) - 1 or abs(kb) >= (1 << 23) - 1

    da = [(ka * r[c]) >> 22 for c in range(3)]
    db = [-((kb * r[c]) >> 22) for c in range(3)]
    return passed, da, db, info


def pack_position(position):
    word = 0
    for c in range(3):
        word |= (position[c] & 0xFFFFFFFF) << (32 * c)
    return word


def pack_correction(correction):
    word = 0
    for c in range(3):
        assert -(1 << 21) <= correction[c] < (1 << 21)
        word |= (correction[c] & 0x3FFFFF) << (22 * c)
    return word


def encode(bond):
    pa, pb, qa, qb, d2, wa, wb, tol = bond
    passed, da, db, _ = correct_bond(*bond)
    word = pack_position(pa)
    word |= pack_position(pb) << 96
    word |= pack_position(qa) << 192
    word |= pack_position(qb) << 288
    word |= d2 << 384
    word |= wa << 420
    word |= wb << 432
    word |= tol << 444
    word |= int(passed) << 460
    word |= pack_correction(da) << 461
    word |= pack_correction(db) << 527
    word |= 1 << MARK_BIT
    return f"{word:0{VECTOR_BITS // 4}x}"


def random_position(rng, spread=1 << 30):
    return [rng.randrange(-spread, spread) for _ in range(3)]


def offset(position, delta):
    return [wrap32(position[c] + delta[c]) for c in range(3)]


def random_vector(rng, magnitude):
    return [rng.randrange(-magnitude, magnitude + 1) for _ in range(3)]


def random_weights(rng):
    choice = rng.random()
    if choice < 0.15:
        return rng.choice([0, 2048, 4095]), rng.choice([0, 2048, 4095])
    wa = rng.randrange(0, 4096)
    return wa, rng.randrange(0, 4096)


def random_tol(rng):
    choice = rng.random()
    if choice < 0.3:
        return 0
    if choice < 0.4:
        return 65535
    if choice < 0.7:
        return rng.randrange(1, 64)
    return rng.randrange(0, 65536)


def physical_bond(rng):
    """A bond near its reference length, as in a real step."""
    qb = random_position(rng)
    bond = random_vector(rng, 1 << 17)
    qa = offset(qb, bond)
    pa = offset(qa, random_vector(rng, 1 << rng.randrange(4, 14)))
    pb = offset(qb, random_vector(rng, 1 << rng.randrange(4, 14)))
    length2 = sum(sat(v, 20) ** 2 for v in bond)
    d2 = max(0, min((1 << 36) - 1, length2 + rng.randrange(-(1 << 20), 1 << 20)))
    wa, wb = random_weights(rng)
    return pa, pb, qa, qb, d2, wa, wb, random_tol(rng)


def chaotic_bond(rng):
    """Anything in range, so differences and products saturate often."""
    pa = [wrap32(rng.getrandbits(32)) for _ in range(3)]
    pb = [wrap32(rng.getrandbits(32)) for _ in range(3)]
    qa = [wrap32(rng.getrandbits(32)) for _ in range(3)]
    qb = [wrap32(rng.getrandbits(32)) for _ in range(3)]
    d2 = rng.getrandbits(36)
    wa, wb = random_weights(rng)
    return pa, pb, qa, qb, d2, wa, wb, random_tol(rng)


def short_bond(rng, max_dot_bits):
    """Tiny vectors, so that dot is below 2^max_dot_bits (L < 7 or L < 15)."""
    while True:
        qb = random_position(rng)
        pb = random_position(rng)
        limit = 1 << (max_dot_bits // 2)
        s = random_vector(rng, limit)
        r = random_vector(rng, limit)
        qa = offset(qb, r)
        pa = offset(pb, s)
        dot = sum(s[c] * r[c] for c in range(3))
        if 0 < dot < (1 << max_dot_bits):
            break
    d2 = rng.choice([0, rng.getrandbits(8), rng.getrandbits(20), rng.getrandbits(36)])
    wa, wb = random_weights(rng)
    return pa, pb, qa, qb, d2, wa, wb, random_tol(rng)


def opposed_bond(rng):
    """dot at or below zero: the reference vector is orthogonal or reversed."""
    qb = random_position(rng)
    pb = random_position(rng)
    r = random_vector(rng, 1 << 17)
    if rng.random() < 0.5:
        s = [-v * rng.randrange(1, 3) for v in r]
    else:
        s = [r[1], -r[0], 0]
    qa = offset(qb, r)
    pa = offset(pb, s)
    d2 = rng.getrandbits(34)
    wa, wb = random_weights(rng)
    return pa, pb, qa, qb, d2, wa, wb, random_tol(rng)


def boundary_bond(rng):
    """|e| equal to the tolerance bound, or one away from it."""
    qb = random_position(rng)
    r = random_vector(rng, 1 << 17)
    qa = offset(qb, r)
    pb = random_position(rng)
    s = random_vector(rng, 1 << 17)
    pa = offset(pb, s)
    s2 = sum(v * v for v in s)
    tol = rng.randrange(1, 65536)
    sign = rng.choice([1, -1])
    target = None
    guess = s2 * 65536 // (65536 - sign * tol) if sign > 0 or tol < 65536 else s2
    for d2 in range(max(0, guess - 8), guess + 9):
        if d2 < (1 << 36) and abs(d2 - s2) == (d2 * tol) >> 16 and (d2 - s2) * sign > 0:
            target = d2
            break
    if target is None:
        target = s2
    d2 = max(0, min((1 << 36) - 1, target + rng.choice([0, 0, 1, -1])))
    wa, wb = random_weights(rng)
    return pa, pb, qa, qb, d2, wa, wb, tol


def seed_sweep(rng):
    """Two bonds for every entry of the seed table, with gains near full scale, so
    that an error of one in a seed shows in the corrections."""
    bonds = []
    zero = [0, 0, 0]
    for index in range(256):
        for _ in range(2):
            mantissa = (256 + index) * 128 + rng.randrange(128)
            shift = rng.choice([18, 18, 18, rng.randrange(8, 18)])
            pa = [mantissa, 0, 0]
            qa = [1 << shift, 0, 0]
            d2 = mantissa * mantissa + int(mantissa * (1 << shift) * rng.uniform(0.2, 1.9))
            wa, wb = random_weights(rng)
            bonds.append((pa, zero, qa, zero, d2, wa, wb, random_tol(rng)))
    return bonds


def fixed_bonds():
    zero = [0, 0, 0]
    top = [0x7FFFFFFF] * 3
    bottom = [-0x80000000] * 3
    unit = [1 << 16, 0, 0]
    bonds = [
        (zero, zero, zero, zero, 0, 0, 0, 0),
        (top, bottom, top, bottom, (1 << 36) - 1, 4095, 4095, 65535),
        (bottom, top, top, bottom, 0, 2048, 2048, 0),
        (unit, zero, unit, zero, 1 << 32, 2048, 2048, 0),
        (unit, zero, unit, zero, (1 << 36) - 1, 4095, 0, 0),
        ([1, 0, 0], zero, [1, 0, 0], zero, (1 << 36) - 1, 4095, 4095, 0),
        ([1, 0, 0], zero, [1, 0, 0], zero, 0, 4095, 4095, 0),
        ([1, 1, 1], zero, [1, 1, 1], zero, 3, 2048, 2048, 0),
        ([0x7FFFF, 0, 0], zero, [0x7FFFF, 0, 0], zero, 0, 4095, 4095, 0),
        ([-0x80000, 0, 0], zero, [-0x80000, 0, 0], zero, 0, 4095, 4095, 0),
        ([0x80000, 0x80000, 0x80000], zero, [-0x80001, -0x80001, -0x80001], zero, 0, 4095, 4095, 0),
        ([-0x80001, -0x80001, -0x80001], zero, [-0x80001, -0x80001, -0x80001], zero, 0, 4095, 4095, 65535),
        ([100, 0, 0], zero, [0, 100, 0], zero, 10000, 2048, 2048, 0),
        ([1 << 15, 0, 0], zero, [1, 0, 0], zero, 0, 2048, 2048, 0),
        ([127, 0, 0], zero, [1, 0, 0], zero, 1 << 30, 2048, 2048, 0),
        ([128, 0, 0], zero, [1, 0, 0], zero, 1 << 30, 2048, 2048, 0),
    ]
    return bonds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=3000)
    parser.add_argument("--output", required=True)
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="flip one expected bit of this vector, to see the testbench fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    bonds = fixed_bonds() + seed_sweep(rng)
    makers = [
        (0.40, physical_bond),
        (0.15, chaotic_bond),
        (0.10, lambda g: short_bond(g, 7)),
        (0.10, lambda g: short_bond(g, 15)),
        (0.10, opposed_bond),
        (0.15, boundary_bond),
    ]
    while len(bonds) < args.count:
        pick = rng.random()
        for share, maker in makers:
            if pick < share:
                bonds.append(maker(rng))
                break
            pick -= share
        else:
            bonds.append(physical_bond(rng))

    stats = {}
    lines = []
    for index, bond in enumerate(bonds):
        info = correct_bond(*bond)[3]
        for key, value in info.items():
            stats[key] = stats.get(key, 0) + int(value)
        line = encode(bond)
        if index == args.corrupt:
            word = int(line, 16) ^ (1 << 461)
            line = f"{word:0{VECTOR_BITS // 4}x}"
        lines.append(line)

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(bonds)} vectors: " + ", ".join(f"{k} {v}" for k, v in stats.items()))


if __name__ == "__main__":
    main()

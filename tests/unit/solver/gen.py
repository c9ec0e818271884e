#!/usr/bin/env python3
"""Writes the stimulus and expected results of the solver unit test from the
reference model: the float unit vectors, the codebook and the solve cases."""

import argparse
import math
import os
import random
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from arith import ZERO, fadd, fix, fmul, fsub, isqrt, to_float  # noqa: E402
from qr import Factor  # noqa: E402
from solver import element_index, solve  # noqa: E402

# A case is a record of 160 words: 0 mode, 1 delay of the second request
# or the abort, 2 copy latency, 3 BEAM_DIR, 4 OUT_SHIFT, 5 copy_seq, 6 the
# expected beam_shift, 7 the expected shift_limit pulses, 8 pulse swap_sent
# before the request, 9 and 10 a long ring access on the weights SRAM or the
# codebook, 11 request without waiting for the copy port, 16 to 51 the copy,
# 56 to 63 the reciprocals, 64 to 99 the bus words {beam, address, data} and
# 100 to 131 the weights SRAM writes {address, data}.
RECORD = 160
MODE_NORMAL = 0
MODE_STROBE = 1
MODE_ABORT = 2
MODE_FOLLOW = 3

ZERO_DIRECTION = 0
NEAR_DIRECTION = 5


def pack_float(f):
    sgn, m, e = f
    return (sgn << 25) | ((e & 0xFF) << 17) | m


def random_float(rng):
    kind = rng.random()
    if kind < 0.05:
        return ZERO
    sgn = rng.randrange(2)
    if kind < 0.15:
        m = rng.choice([1 << 16, (1 << 17) - 1, (1 << 17) - 2, (1 << 16) + 1])
    else:
        m = rng.randrange(1 << 16, 1 << 17)
    if kind < 0.25:
        e = rng.choice([-128, -127, -100, -64, 63, 64, 100, 126, 127])
    else:
        e = rng.randrange(-40, 40)
    return (sgn, m, e)


def float_vectors(rng, count):
    """Random and corner-case operands with their product, sum and difference."""
    lines = []
    for index in range(count):
        a = random_float(rng)
        if index % 4 == 1:
            # equal exponents, often equal or adjacent mantissas
            b = (rng.randrange(2), min((1 << 17) - 1, a[1] + rng.randrange(-2, 3)) if a[1] else 0, a[2])
            if b[1] and b[1] < (1 << 16):
                b = (b[0], 1 << 16, b[2])
        elif index % 4 == 2:
            b = random_float(rng)
            b = (b[0], b[1], max(-128, min(127, a[2] - rng.randrange(0, 45)))) if b[1] else b
        else:
            b = random_float(rng)
        if rng.random() < 0.3 and a[1]:
            a = (a[0], a[1], rng.choice([-128, 127, -64, 63]))
        words = [pack_float(a), pack_float(b), pack_float(fmul(a, b)),
                 pack_float(fadd(a, b)), pack_float(fsub(a, b))]
        lines.append(" ".join("%07x" % word for word in words))
    return lines


def fix_vectors(rng, count):
    """Weight parts with a block exponent e >= E + 17 and their Q1.15 words,
    plain and negated."""
    lines = []
    for index in range(count):
        f = random_float(rng)
        if index % 8 == 0:
            f = (rng.randrange(2), rng.choice([(1 << 17) - 1, (1 << 17) - 2, (1 << 17) - 3]), f[2])
        e_part = f[2] if f[1] else rng.randrange(-128, 128)
        e = e_part + 17 + rng.choice([0, 0, 0, 1, 2, 5, 16, 17, 18, 19, 30])
        negate = rng.randrange(2)
        g = (f[0] ^ negate, f[1], f[2])
        word = fix(g, 15 - e, 16) & 0xFFFF
        lines.append("%07x %03x %x %04x" % (pack_float(f), e & 0x3FF, negate, word))
    return lines


def steering(theta, amplitude):
    k = np.arange(8)
    return amplitude * np.exp(1j * math.pi * k * math.sin(theta))


def codebook_words(vector):
    words = []
    for x in vector:
        i = max(-32768, min(32767, int(round(x.real * 32768))))
        q = max(-32768, min(32767, int(round(x.imag * 32768))))
        words.append(((q & 0xFFFF) << 16) | (i & 0xFFFF))
    return words


def make_codebook(rng):
    directions = []
    for direction in range(32):
        if direction == ZERO_DIRECTION:
            directions.append(np.zeros(8, complex))
        else:
            theta = math.asin(-1 + 2 * (direction + 0.5) / 32)
            amplitude = 0.25 if direction == NEAR_DIRECTION else rng.uniform(0.5, 0.99)
            directions.append(steering(theta, amplitude))
    codebook = []
    for vector in directions:
        codebook.extend(codebook_words(vector))
    return codebook


def pack_factor(elements):
    """Copy and reciprocal words of a factor given by its elements, with the
    reciprocals taken from the diagonal as the array would after an update."""
    copy = [((imag & 0x3FFFF) << 18) | (real & 0x3FFFF) for real, imag in elements]
    recips = []
    for i in range(8):
        r = elements[element_index(i, i)][0]
        _, m, e = isqrt(to_float(r * r))
        recips.append(((e & 0xFF) << 17) | m)
    return copy, recips


def pack_samples(x):
    """Eight complex samples to the 192-bit vector {q7, i7, ..., q0, i0}."""
    vector = 0
    for antenna, value in enumerate(x):
        i = int(max(-2048, min(2047, round(value.real)))) & 0xFFF
        q = int(max(-2048, min(2047, round(value.imag)))) & 0xFFF
        vector |= ((q << 12) | i) << (24 * antenna)
    return vector


def window_factor(rng, load, interferers, snapshots=128):
    """Factor of the QR array model after a window of noise and interferer
    snapshots, as copy and reciprocal words."""
    factor = Factor(load)
    for _ in range(snapshots):
        x = rng.normal(0, 60, 8) + 1j * rng.normal(0, 60, 8)
        for theta, power in interferers:
            x = x + complex(rng.normal(0, 1), rng.normal(0, 1)) * power * steering(theta, 1.0)
        factor.snapshot(pack_samples(x))
    return [factor.copy_data(index) for index in range(36)], [factor.recip_data(i) for i in range(8)]


def wild_factor(rng, load):
    """Small diagonal under large off-diagonal elements, to drive the float
    exponents to their limits."""
    elements = [None] * 36
    for i in range(8):
        for j in range(i, 8):
            if i == j:
                elements[element_index(i, j)] = (rng.randrange(load, load + 4), 0)
            else:
                elements[element_index(i, j)] = (rng.randrange(-131072, 131072), rng.randrange(-131072, 131072))
    return elements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", type=int, default=0,
                        help="corrupt one expected weight word (self-test of the checks)")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    nrng = np.random.default_rng(args.seed)

    with open(os.path.join(args.out, "float_vectors.hex"), "w") as handle:
        handle.write("\n".join(float_vectors(rng, 20000)) + "\n")
    with open(os.path.join(args.out, "fix_vectors.hex"), "w") as handle:
        handle.write("\n".join(fix_vectors(rng, 4000)) + "\n")

    codebook = make_codebook(rng)
    near_theta = math.asin(-1 + 2 * (NEAR_DIRECTION + 0.5) / 32)
    with open(os.path.join(args.out, "codebook.hex"), "w") as handle:
        handle.write("\n".join("%08x" % word for word in codebook) + "\n")

    # case list: (mode, delay, (copy words, reciprocal words))
    plan = []
    for index in range(14):
        load = rng.choice([1, 64, 256, 1024])
        count = rng.randrange(0, 4)
        interferers = [(rng.uniform(-1.4, 1.4), rng.uniform(50, 1500)) for _ in range(count)]
        plan.append((MODE_NORMAL, 0, window_factor(nrng, load, interferers)))
    plan.append((MODE_NORMAL, 0, pack_factor(wild_factor(rng, 1))))
    plan.append((MODE_NORMAL, 0, pack_factor(wild_factor(rng, 3))))
    near = [(near_theta + 0.01, 3000.0), (near_theta - 0.5, 800.0)]
    plan.append((MODE_NORMAL, 0, window_factor(nrng, 16, near)))
    plan.append((MODE_NORMAL, 0, window_factor(nrng, 16, near)))
    plan.append((MODE_STROBE, 300, window_factor(nrng, 256, [(0.3, 900.0)])))
    plan.append((MODE_FOLLOW, 0, window_factor(nrng, 256, [(-0.6, 400.0)])))
    plan.append((MODE_ABORT, 6, window_factor(nrng, 256, [])))
    plan.append((MODE_NORMAL, 0, window_factor(nrng, 256, [(0.9, 300.0)])))
    plan.append((MODE_ABORT, 700, window_factor(nrng, 256, [(0.1, 300.0)])))
    plan.append((MODE_NORMAL, 0, window_factor(nrng, 64, [(-1.0, 1200.0)])))
    plan.append((MODE_ABORT, 1190, window_factor(nrng, 256, [(0.5, 100.0)])))
    plan.append((MODE_STROBE, 900, window_factor(nrng, 256, [(0.7, 700.0)])))
    plan.append((MODE_FOLLOW, 0, window_factor(nrng, 1024, [(0.2, 50.0)])))
    plan.append((MODE_ABORT, 10, window_factor(nrng, 256, [(-0.2, 600.0)])))
    plan.append((MODE_NORMAL, 0, window_factor(nrng, 256, [(0.4, 600.0)])))
    for index in range(4):
        plan.append((MODE_NORMAL, 0, window_factor(nrng, 256, [(rng.uniform(-1, 1), 500.0)])))

    records = []
    symbol = 0
    limit_cases = 0
    for index, (mode, delay, (copy, recips)) in enumerate(plan):
        beam_dir = [rng.randrange(32) for _ in range(4)]
        out_shift = rng.choice([0, 5, 12, 13, 14, 15, 15, 15, 16, 17, 20, 31])
        if index in (2, 9):
            beam_dir[rng.randrange(4)] = ZERO_DIRECTION
        if index in (16, 17):
            beam_dir[1] = NEAR_DIRECTION
            out_shift = 15 if index == 16 else 0
        copy_seq = rng.randrange(1 << 16)
        result = solve(copy, recips, codebook, beam_dir, out_shift, symbol)
        if index == 16 and result["shifts"][1] >= out_shift:
            sys.exit("gen: the near-interferer case has e <= 0")
        if index == 17 and 1 not in result["limits"]:
            sys.exit("gen: the shift-limit case did not clamp")
        if result["limits"]:
            limit_cases += 1
        if mode != MODE_ABORT:
            symbol = (symbol + 1) & 7

        record = [0] * RECORD
        record[0] = mode
        record[1] = delay
        record[2] = rng.choice([1, 2, 5, 40])
        record[3] = sum(direction << (5 * beam) for beam, direction in enumerate(beam_dir))
        record[4] = out_shift
        record[5] = copy_seq
        record[6] = result["beam_shift"]
        record[7] = len(result["limits"])
        record[8] = rng.randrange(2)
        record[9] = 1 if index in (5, 30) else 0
        record[10] = 1 if index in (6, 31) else 0
        # an abort while a long copy runs, and a request right after it
        if index == 27:
            record[2] = 300
        record[11] = 1 if index == 28 else 0
        record[16:52] = copy
        record[56:64] = recips
        for position, (beam, address, data) in enumerate(result["bus"]):
            record[64 + position] = (beam << 36) | (address << 32) | data
        for position, (address, data) in enumerate(result["writes"]):
            record[100 + position] = (address << 32) | data
        if args.fault == 1 and index == 3:
            record[64 + 5] ^= 1
        if args.fault == 2 and index == 17:
            record[64 + 17] ^= 1
        records.append(record)

    with open(os.path.join(args.out, "cases.hex"), "w") as handle:
        for record in records:
            handle.write("\n".join("%010x" % word for word in record) + "\n")
    with open(os.path.join(args.out, "cases.count"), "w") as handle:
        handle.write("%d\n" % len(records))
    print("gen: %d cases, %d with a shift limit" % (len(records), limit_cases))


if __name__ == "__main__":
    main()

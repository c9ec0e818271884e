#!/usr/bin/env python3
"""Writes the command list and the expected factor copies for qr_tb.v.

    python3 gen_vectors.py OUTDIR SEED SCENARIO
    python3 gen_vectors.py OUTDIR SEED isqrt

commands.hex, one command a line, {op[2:0], has_old, arg[19:0], new[191:0], old[191:0]}:
  1 snapshot: offer after arg idle cycles, hold snap_valid until taken
  2 copy: pulse copy_req after arg cycles (the check runs on copy_done)
  3 clear: set diag_load to arg[16:0], hold clear_req until clear_done;
    with arg[19] set, without waiting for the check of a pending copy
  4 drain: wait until the array is empty, then arg cycles
  0 end
expected.hex: for each clear epoch and each snapshot count m, the 36
elements and 8 reciprocals of the factor after m snapshots, one a line.
epochs.hex: per epoch {base[19:0], snapshots[19:0], clamps[19:0]}.
The isqrt scenario writes isqrt_in.hex, isqrt_out.hex and isqrt_count.hex for inv_sqrt_tb.v:
every 7th mantissa at the exponent limits and near zero, and random floats."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from qr import Factor  # noqa: E402
from arith import isqrt  # noqa: E402

SNAP, COPY, CLEAR, DRAIN, END = 1, 2, 3, 4, 0


def pack(values):
    vector = 0
    for a, (i, q) in enumerate(values):
        vector |= (i & 0xFFF) << (24 * a) | (q & 0xFFF) << (24 * a + 12)
    return vector


def random_vector(rng, strength, direction, outliers=0.002):
    out = []
    for a in range(8):
        if rng.random() < outliers:
            out.append((-2048, -2048))
            continue
        i = int(rng.gauss(0, 40) + strength * direction[a][0])
        q = int(rng.gauss(0, 40) + strength * direction[a][1])
        out.append((max(-2048, min(2047, i)), max(-2048, min(2047, q))))
    return pack(out)


class Scenario:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.commands = []
        self.epoch_list = []
        self.factor = Factor(256)
        self.states = [self.state()]
        self.window = []
        self.steering = self.direction()

    def state(self):
        return [self.factor.copy_data(k) for k in range(36)] + [self.factor.recip_data(i) for i in range(8)]

    def direction(self):
        rng = self.rng
        return [(rng.uniform(-1, 1), rng.uniform(-1, 1)) for _ in range(8)]

    def snapshot(self, new, old=None, gap=0):
        self.factor.snapshot(new, old)
        self.states.append(self.state())
        self.commands.append((SNAP, old is not None, gap, new, old or 0))

    def slide(self, count, window, strength, gap_chance=0.0, copy_chance=0.0, outliers=0.002):
        for _ in range(count):
            new = random_vector(self.rng, strength, self.steering, outliers)
            old = self.window.pop(0) if len(self.window) >= window else None
            gap = self.rng.choice([3, 40, 180, 700]) if self.rng.random() < gap_chance else 0
            self.snapshot(new, old, gap)
            self.window.append(new)
            if self.rng.random() < copy_chance:
                self.commands.append((COPY, 0, self.rng.randrange(0, 120), 0, 0))

    def copy(self, delay=0):
        self.commands.append((COPY, 0, delay, 0, 0))

    def drain(self, delay=0):
        self.commands.append((DRAIN, 0, delay, 0, 0))

    def clear(self, diag_load, during_copy=False):
        self.finish_epoch()
        self.commands.append((CLEAR, 0, diag_load | (int(during_copy) << 19), 0, 0))
        self.factor = Factor(diag_load)
        self.states = [self.state()]
        self.window = []

    def finish_epoch(self):
        self.epoch_list.append((self.states, self.factor.clamps))

    def write(self, out):
        self.finish_epoch()
        self.commands.append((END, 0, 0, 0, 0))
        with open(os.path.join(out, "commands.hex"), "w") as f:
            for op, has_old, arg, new, old in self.commands:
                word = (op << 405) | (int(has_old) << 404) | (arg << 384) | (new << 192) | old
                f.write("%0102x\n" % word)
        base = 0
        with open(os.path.join(out, "expected.hex"), "w") as f, \
                open(os.path.join(out, "epochs.hex"), "w") as g:
            for states, clamps in self.epoch_list:
                for state in states:
                    for word in state:
                        f.write("%09x\n" % word)
                g.write("%015x\n" % ((base << 40) | ((len(states) - 1) << 20) | clamps))
                base += len(states)
        return base


def full_scenario(s):
    # fill with updates only, copies in flight
    s.slide(40, 1000, 600, copy_chance=0.08)
    s.copy(7)
    # sliding window, back to back, with copies in flight and gaps
    s.window = s.window[-24:]
    s.slide(100, 24, 600, gap_chance=0.1, copy_chance=0.08)
    s.drain()
    s.copy()
    # a downdate of a vector that was never added clamps
    s.snapshot(random_vector(s.rng, 1500, s.direction()), random_vector(s.rng, 1500, s.direction()))
    s.slide(6, 24, 600, copy_chance=0.3)
    s.drain()
    s.copy()
    # snapshots without an oldest vector among downdates
    s.slide(3, 100000, 600)
    s.slide(8, 24, 600)
    # a clear while snapshots and a copy are in flight, with DIAG_LOAD 0 taken as 1
    s.slide(12, 24, 600)
    s.copy()
    s.clear(0, during_copy=True)
    s.copy(3)
    # update only, then the first downdate arrives while updates are in flight
    s.slide(30, 1000, 300, copy_chance=0.1)
    s.window = s.window[-20:]
    s.slide(40, 20, 300, gap_chance=0.05, copy_chance=0.1)
    s.drain(5)
    s.copy()
    # long update-only run at full scale, reaching the 17- and 18-bit limits
    s.clear(4000)
    s.steering = [(1.0, -1.0)] * 8
    s.slide(900, 100000, 2047, copy_chance=0.006, outliers=0.05)
    s.drain()
    s.copy()
    # a clear of an idle array
    s.clear(300)
    s.copy()
    s.slide(20, 10, 500)
    s.drain()
    s.copy()


def short_scenario(s):
    s.slide(20, 1000, 600, copy_chance=0.1)
    s.window = s.window[-12:]
    s.slide(30, 12, 600, gap_chance=0.1, copy_chance=0.1)
    s.snapshot(random_vector(s.rng, 1500, s.direction()), random_vector(s.rng, 1500, s.direction()))
    s.slide(6, 12, 600)
    s.clear(77)
    s.slide(16, 1000, 400, copy_chance=0.1)
    s.window = s.window[-8:]
    s.slide(16, 8, 400, copy_chance=0.1)
    s.drain()
    s.copy()


def isqrt_vectors(out, seed):
    rng = random.Random(seed)
    floats = [(e, m) for e in (-128, -127, -17, -16, 0, 1, 126, 127) for m in range(1 << 16, 1 << 17, 7)]
    floats += [(rng.randrange(-128, 128), rng.randrange(1 << 16, 1 << 17)) for _ in range(25000)]
    with open(os.path.join(out, "isqrt_in.hex"), "w") as f, open(os.path.join(out, "isqrt_out.hex"), "w") as g:
        for e, m in floats:
            _, m_y, e_y = isqrt((0, m, e))
            f.write("%07x\n" % (((e & 0xFF) << 17) | m))
            g.write("%07x\n" % (((e_y & 0xFF) << 17) | m_y))
    with open(os.path.join(out, "isqrt_count.hex"), "w") as f:
        f.write("%05x\n" % len(floats))
    print("gen_vectors: %d inverse square roots" % len(floats))


def main():
    out, seed, scenario = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    if scenario == "isqrt":
        isqrt_vectors(out, seed)
        return
    s = Scenario(seed)
    {"full": full_scenario, "short": short_scenario}[scenario](s)
    words = s.write(out)
    snaps = sum(1 for c in s.commands if c[0] == SNAP)
    print("gen_vectors: %d commands, %d snapshots, %d expected states" % (len(s.commands), snaps, words))


if __name__ == "__main__":
    main()

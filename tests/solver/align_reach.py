#!/usr/bin/env python3
"""Largest alignment shift of a nonzero product in the forward and backward passes of the solver.

The FMAC and BMAC steps shift each product right by the row unit against the element's exponent,
clamped to [0, 63] (the solver section of the specification). A product whose shift would exceed
63 is the only case where that upper clamp changes a result. This search runs the bit-exact solver
model on random scenes and on steering vectors improved by hill climbing, at zero LOADING, where the
applied loading is at its floor (the largest diagonal over 2^15), and prints the largest shift of a
nonzero product that it reached, and fails when that is above 63, since such an input would make a
bench case for the clamp. It is a search, not a proof: a figure below 64 says only that none of
the tried inputs reached the clamp.

    python3 tests/solver/align_reach.py [--scenes N] [--steps N] [--jobs N]
    python3 tests/solver/align_reach.py --self-test

The self-test plants a factor that no covariance gives (a row scale of 2^60 on channel 1 behind a
steering element of one LSB on channel 0), whose forward pass must show a shift above 63.
"""

import argparse
import cmath
import math
import multiprocessing
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

from model import dbf_model as m  # noqa: E402
from model import solver as s  # noqa: E402


class Recorder:
    """The model's forward and backward passes, noting the shift of every nonzero product."""

    def __init__(self):
        self.largest = 0

    def note(self, shift, first, second):
        if (first or second) and shift > self.largest:
            self.largest = shift

    def forward(self, l, rho, kk, steer):
        y = []
        top = s.EXP_ZERO
        norm = None
        for i in range(s.CHANNELS):
            unit = max(s.STEER_UNIT, top - 17)
            a_re, a_im = steer[i]
            acc_re = s.shift_right(a_re << 19, unit - s.STEER_UNIT)
            acc_im = s.shift_right(a_im << 19, unit - s.STEER_UNIT)
            for k in range(i):
                lr, li = l[i][k]
                mr, mi, e = y[k]
                shift = unit - (e - 17)
                self.note(shift, lr * mr - li * mi, lr * mi + li * mr)
                acc_re += s.shift_right(-(lr * mr - li * mi), shift)
                acc_im += s.shift_right(-(lr * mi + li * mr), shift)
            element = s.row_result(acc_re, acc_im, unit, rho[i], kk[i])
            y.append(element)
            top = max(top, element[2])
            norm = s.norm_add(norm, element)
        return y, norm

    def backward(self, l, rho, kk, y):
        z = [None] * s.CHANNELS
        top = s.EXP_ZERO
        for i in reversed(range(s.CHANNELS)):
            yr, yi, ye = y[i]
            unit = max(ye, top) - 17
            acc_re = s.shift_right(yr << 17, unit - (ye - 17))
            acc_im = s.shift_right(yi << 17, unit - (ye - 17))
            for k in range(i + 1, s.CHANNELS):
                lr, li = l[k][i]
                mr, mi, e = z[k]
                shift = unit - (e - 17)
                self.note(shift, lr * mr + li * mi, lr * mi - li * mr)
                acc_re += s.shift_right(-(lr * mr + li * mi), shift)
                acc_im += s.shift_right(-(lr * mi - li * mr), shift)
            z[i] = s.row_result(acc_re, acc_im, unit, rho[i], kk[i])
            top = max(top, z[i][2])
        return z


RECORDER = Recorder()
s.forward = RECORDER.forward
s.backward = RECORDER.backward


def largest_shift(terms, steer):
    """Largest product shift of one beam's solve, and whether the block solved."""
    RECORDER.largest = 0
    max_diag = max(terms[s.term_index(p, p)][0] for p in range(s.CHANNELS))
    result = s.solve(terms, 0, max_diag, [steer] * s.BEAMS, 1)
    return RECORDER.largest, result["result"] == s.SOLVED


def random_scene(rng):
    """Plane waves at channel gains from 1 to full scale, with little or no noise, so that the
    covariance is often close to singular and its pivots reach the loading floor."""
    gains = [rng.choice([1, 2, 8, 64, 512, 2047]) for _ in range(s.CHANNELS)]
    sources = [(rng.uniform(0, 1), rng.uniform(-1, 1)) for _ in range(rng.randint(1, s.CHANNELS))]
    noise = rng.choice([0, 0.5, 1, 4])
    snapshots = []
    for _ in range(m.GATES):
        phases = [rng.uniform(0, 2 * math.pi) for _ in sources]
        row = []
        for c in range(s.CHANNELS):
            v = complex(rng.gauss(0, noise), rng.gauss(0, noise))
            for (amplitude, sin_theta), phase in zip(sources, phases):
                v += gains[c] * amplitude * cmath.exp(1j * (phase + math.pi * c * sin_theta))
            row.append((max(-2048, min(2047, round(v.real))), max(-2048, min(2047, round(v.imag)))))
        snapshots.append(row)
    return m.covariance(snapshots, 2)


def clip16(value):
    return max(-32768, min(32767, value))


def random_steer(rng):
    vector = []
    for _ in range(s.CHANNELS):
        magnitude = rng.choice([0, 1, 2, 16, 1024, 16384, 32767])
        phase = rng.uniform(0, 2 * math.pi)
        vector.append((clip16(round(magnitude * math.cos(phase))), clip16(round(magnitude * math.sin(phase)))))
    return vector


def climb(task):
    """One scene: a random steering vector, then single-element changes that keep the largest
    shift at least as large."""
    seed, steps = task
    rng = random.Random(seed)
    terms = random_scene(rng)
    steer = random_steer(rng)
    best, _ = largest_shift(terms, steer)
    for _ in range(steps):
        trial = list(steer)
        c = rng.randrange(s.CHANNELS)
        pick = rng.random()
        if pick < 0.3:
            trial[c] = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        elif pick < 0.5:
            trial[c] = (rng.randint(-4, 4), rng.randint(-4, 4))
        else:
            d = 1 << rng.randrange(16)
            trial[c] = (clip16(trial[c][0] + rng.choice([-d, d])), clip16(trial[c][1] + rng.choice([-d, d])))
        shift, solved = largest_shift(terms, trial)
        if solved and shift >= best:
            best, steer = shift, trial
    return seed, best


def self_test():
    l = [[(0, 0)] * s.CHANNELS for _ in range(s.CHANNELS)]
    l[2][0] = (1 << 16, 0)
    rho = [(1 << 17) - 1] * s.CHANNELS
    kk = [0] * s.CHANNELS
    kk[1] = 60
    steer = [(1, 0), (32767, 0)] + [(0, 0)] * (s.CHANNELS - 2)
    RECORDER.largest = 0
    RECORDER.forward(l, rho, kk, steer)
    if RECORDER.largest < 64:
        print(f"FAIL align-reach self-test: the planted factor gave a largest shift of {RECORDER.largest}")
        return 1
    print(f"PASS align-reach self-test: the planted factor gives a shift of {RECORDER.largest}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--scenes", type=int, default=200)
    parser.add_argument("--steps", type=int, default=5000)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    tasks = [(seed, args.steps) for seed in range(1, args.scenes + 1)]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(climb, tasks)
    for seed, best in results:
        print(f"scene {seed}: largest product shift {best}")
    largest = max(best for _, best in results)
    print(f"align-reach: {args.scenes} scenes, {args.steps} steps each, largest product shift {largest}"
          f" ({'at or above' if largest >= 64 else 'below'} the clamp at 63)")
    return 1 if largest >= 64 else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Stimulus and expected DMA samples for the arf_ifft unit testbench."""

import argparse
import math
import sys
from pathlib import Path

import numpy as np

POINTS = 1024
BINS = 256


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def halve(value):
    # Butterfly results are kept in 16 bits, so the one overflow of the rounding saturates.
    return sat16(rnd(value, 1))


COSINE = [math.floor(16384 * math.cos(2 * math.pi * t / POINTS) + 0.5) for t in range(POINTS)]
SINE = [math.floor(16384 * math.sin(2 * math.pi * t / POINTS) + 0.5) for t in range(POINTS)]


def rotate(point, index):
    re, im = point
    c = COSINE[index]
    s = SINE[index]
    return sat16(rnd(re * c - im * s, 14)), sat16(rnd(re * s + im * c, 14))


def radix4(x):
    t0 = (halve(x[0][0] + x[2][0]), halve(x[0][1] + x[2][1]))
    t1 = (halve(x[0][0] - x[2][0]), halve(x[0][1] - x[2][1]))
    t2 = (halve(x[1][0] + x[3][0]), halve(x[1][1] + x[3][1]))
    t3 = (halve(x[1][0] - x[3][0]), halve(x[1][1] - x[3][1]))
    a0 = (halve(t0[0] + t2[0]), halve(t0[1] + t2[1]))
    a2 = (halve(t0[0] - t2[0]), halve(t0[1] - t2[1]))
    a1 = (halve(t1[0] - t3[1]), halve(t1[1] + t3[0]))
    a3 = (halve(t1[0] + t3[1]), halve(t1[1] - t3[0]))
    return [a0, a1, a2, a3]


def sdf_stage(stream, size):
    result = []
    quarter = size // 4
    for start in range(0, len(stream), size):
        block = stream[start:start + size]
        out = [None] * size
        for b3 in range(quarter):
            u = {}
            for b2 in range(2):
                x0 = block[b2 * quarter + b3]
                x1 = block[size // 2 + b2 * quarter + b3]
                u[(0, b2)] = (halve(x0[0] + x1[0]), halve(x0[1] + x1[1]))
                u[(1, b2)] = (halve(x0[0] - x1[0]), halve(x0[1] - x1[1]))
            for k1 in range(2):
                first = u[(k1, 0)]
                second = u[(k1, 1)]
                if k1 == 1:
                    second = (-second[1], second[0])
                sums = (halve(first[0] + second[0]), halve(first[1] + second[1]))
                differences = (halve(first[0] - second[0]), halve(first[1] - second[1]))
                for k2, value in ((0, sums), (1, differences)):
                    if size > 4:
                        value = rotate(value, (b3 * (k1 + 2 * k2) * (POINTS // size)) % POINTS)
                    out[(size // 2) * k1 + quarter * k2 + b3] = value
        result += out
    return result


def bitrev8(value):
    return int(f"{value:08b}"[::-1], 2)


def range_sample(bins):
    """bins[b][s] is the complex y_s of bin b. Returns (data, index, last) per slot."""
    streams = [[None] * BINS for _ in range(4)]
    for b in range(BINS):
        a = radix4(bins[b])
        for p in range(4):
            streams[p][b] = rotate(a[p], (b * p) % POINTS)
    for p in range(4):
        for size in (256, 64, 16, 4):
            streams[p] = sdf_stage(streams[p], size)
    samples = []
    for slot in range(POINTS):
        p = slot % 4
        t = slot // 4
        samples.append((streams[p][t], p + 4 * bitrev8(t), slot == POINTS - 1))
    return samples


def check_against_float(bins, samples):
    spectrum = np.zeros(POINTS, dtype=complex)
    for b in range(BINS):
        for s in range(4):
            spectrum[256 * s + b] = complex(*bins[b][s])
    reference = np.fft.ifft(spectrum)
    worst = 0.0
    for (re, im), n, _ in samples:
        worst = max(worst, abs(complex(re, im) - reference[n]))
    return worst


def random_bins(rng, amplitude):
    values = rng.integers(-amplitude, amplitude, size=(BINS, 4, 2), endpoint=True)
    return [[(int(values[b, s, 0]), int(values[b, s, 1])) for s in range(4)] for b in range(BINS)]


def corner_bins(rng):
    extremes = np.array([-32768, 32767])
    values = extremes[rng.integers(0, 2, size=(BINS, 4, 2))]
    return [[(int(values[b, s, 0]), int(values[b, s, 1])) for s in range(4)] for b in range(BINS)]


def tone_bins(frequency, amplitude):
    bins = [[(0, 0)] * 4 for _ in range(BINS)]
    bins[frequency % BINS][frequency // BINS] = (amplitude, -amplitude // 2)
    return bins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--samples", type=int, required=True, help="range samples to generate")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--compare-model", action="store_true",
                        help="also compare every slot with the IFFT of model/arf_model.py")
    args = parser.parse_args()

    model = None
    if args.compare_model:
        sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
        import arf_model as model
    disagreements = 0

    rng = np.random.default_rng(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    kinds = ["tone", "small", "full", "corner"]
    with open(args.out / "bins.hex", "w") as bin_file, open(args.out / "expect.hex", "w") as expect_file:
        for r in range(args.samples):
            kind = kinds[r % len(kinds)]
            if kind == "tone":
                bins = tone_bins(int(rng.integers(0, POINTS)), 30000)
            elif kind == "small":
                bins = random_bins(rng, 2000)
            elif kind == "full":
                bins = random_bins(rng, 32767)
            else:
                bins = corner_bins(rng)
            samples = range_sample(bins)
            if kind in ("tone", "small"):
                error = check_against_float(bins, samples)
                if error > 8.0:
                    raise SystemExit(f"range sample {r}: golden is {error:.2f} LSB from the float IFFT")
            if model is not None:
                spectrum = [bins[i % BINS][i // BINS] for i in range(POINTS)]
                reference = model.ifft(spectrum)
                differing = sum(1 for (n, value), (mine, mine_n, _) in zip(reference, samples)
                                if n != mine_n or [v & 0xFFFF for v in value] != [v & 0xFFFF for v in mine])
                if differing:
                    print(f"range sample {r} ({kind}): {differing} of {POINTS} slots differ from the model")
                    disagreements += 1
            for b in range(BINS):
                word = 0
                for s in range(4):
                    re, im = bins[b][s]
                    word |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * s)
                bin_file.write(f"{word:032x}\n")
            for (re, im), n, last in samples:
                word = (re & 0xFFFF) | ((im & 0xFFFF) << 16) | (n << 32) | (int(last) << 42)
                expect_file.write(f"{word:011x}\n")
    if disagreements:
        raise SystemExit(f"{disagreements} range sample(s) differ from the model")


if __name__ == "__main__":
    main()

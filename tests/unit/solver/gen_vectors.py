#!/usr/bin/env python3
"""Solver cases for the unit testbench, one line per solve, from the reference model."""

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from arf_model import pack_covariance, pack_vectors, solve, update  # noqa: E402


def random_snapshot(rng, sources, noise):
    x = []
    for c in range(4):
        re = rng.gauss(0, noise)
        im = rng.gauss(0, noise)
        for amplitude, phase_step, phase in sources:
            angle = phase + phase_step * c
            re += amplitude * rng.choice((-1, 1)) * math.cos(angle)
            im += amplitude * math.sin(angle)
        x.append((max(-2048, min(2047, round(re))), max(-2048, min(2047, round(im)))))
    return x


def learned_covariance(rng, rank_one):
    forget = rng.randint(1, 8)
    if rank_one:
        sources = [(rng.uniform(200, 1400), rng.uniform(-math.pi, math.pi), rng.uniform(0, 6.3))]
        noise = rng.choice((0.0, 0.5, 2.0))
    else:
        sources = [(rng.uniform(50, 900), rng.uniform(-math.pi, math.pi), rng.uniform(0, 6.3))
                   for _ in range(rng.randint(0, 3))]
        noise = rng.uniform(5, 600)
    cov = None
    for _ in range(rng.randint(1, 60)):
        cov = update(cov, random_snapshot(rng, sources, noise), forget)
    return cov


def random_steering(rng):
    vectors = []
    for _ in range(4):
        kind = rng.random()
        if kind < 0.7:
            step = rng.uniform(-math.pi, math.pi)
            gain = rng.uniform(0.3, 0.5) * 32767
            vector = [(round(gain * math.cos(step * c)), round(gain * math.sin(step * c))) for c in range(4)]
        elif kind < 0.9:
            vector = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(4)]
        else:
            vector = [(rng.choice((-32768, 32767, 0)), rng.choice((-32768, 32767, 0))) for _ in range(4)]
        vectors.append(vector)
    return vectors


def hermitian_covariance(rng):
    """R = B B^H of a random complex B, scaled anywhere into the 32-bit range."""
    b = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(4)] for _ in range(4)]
    r = [[sum(b[i][k] * b[j][k].conjugate() for k in range(4)) for j in range(4)] for i in range(4)]
    peak = max(r[i][i].real for i in range(4))
    scale = ((1 << 31) - 1) / peak / (1 << rng.randint(0, 29))
    cov = [int(r[i][i].real * scale) for i in range(4)]
    for i, j in ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)):
        cov += [int(r[i][j].real * scale), int(r[i][j].imag * scale)]
    return cov


def raw_covariance(rng):
    diag = [rng.randint(1, (1 << 31) - 1) >> rng.randint(0, 30) for _ in range(4)]
    off = [rng.randint(-(1 << 31), (1 << 31) - 1) >> rng.randint(0, 31) for _ in range(12)]
    return diag + off


def fault_covariance(rng, kind):
    if kind == "peak":
        return [-rng.randint(0, 1 << 20) for _ in range(4)] + [rng.randint(-1000, 1000) for _ in range(12)]
    # small diagonal with large couplings fails the factorization
    scale = rng.randint(1 << 10, 1 << 28)
    diag = [scale] * 4
    off = [rng.choice((-1, 1)) * scale * rng.randint(2, 4) for _ in range(12)]
    return diag + off


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    lines = []
    counts = {}
    for index in range(args.count):
        roll = index % 10
        steering = random_steering(rng)
        load_shift = rng.randint(0, 7)
        if roll < 4:
            cov, kind = learned_covariance(rng, False), "learned"
        elif roll < 6:
            cov, kind = learned_covariance(rng, True), "rank_one"
        elif roll < 7:
            cov, kind = hermitian_covariance(rng), "hermitian"
        elif roll < 8:
            cov, kind = raw_covariance(rng), "raw"
        elif roll < 9:
            cov, kind = fault_covariance(rng, "peak"), "peak"
        else:
            cov, kind = fault_covariance(rng, "pivot"), "pivot"
            load_shift = 7
        if index % 37 == 5:
            steering[rng.randint(0, 3)] = [(0, 0)] * 4
            kind += "_zero_steering"
        weights = solve(cov, steering, load_shift)
        bin_number = rng.randint(0, 63)
        fields = [str(bin_number), str(load_shift), "1" if weights is None else "0"]
        fields += ["%016x" % w for w in pack_covariance(cov)]
        fields += ["%016x" % w for w in pack_vectors(steering)]
        result = pack_vectors(weights) if weights is not None else [0] * 8
        fields += ["%016x" % w for w in result]
        lines.append(" ".join(fields))
        key = kind + (" fault" if weights is None else "")
        counts[key] = counts.get(key, 0) + 1

    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
    for key in sorted(counts):
        print("CASES %-28s %d" % (key, counts[key]))


if __name__ == "__main__":
    main()

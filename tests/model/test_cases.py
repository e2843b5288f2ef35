"""Checks the generated vectors in tests/cases/ against the model and the scenario."""

import os

import numpy as np

from common import ROOT, arf, run

import gen_vectors as gv

CASES = os.path.join(ROOT, "tests", "cases")
DIGITS = {"config.hex": None, "steer.hex": 16, "snap.hex": 24, "out.hex": 32, "dma.hex": 11}


def read_hex(case, name):
    with open(os.path.join(CASES, case, name)) as handle:
        lines = handle.read().split("\n")
    assert lines[-1] == "", f"{case}/{name} lacks a final newline"
    lines = lines[:-1]
    width = 25 if case.startswith("top_") and name == "snap.hex" else DIGITS[name]
    for line in lines:
        assert width is None or len(line) == width, f"{case}/{name}: {line!r}"
        assert all(ch in "0123456789abcdefABCDEF" for ch in line), f"{case}/{name}: {line!r}"
    return [int(line, 16) for line in lines]


def lane_from_files(case):
    forget_shift, load_shift, enable, count, faults = read_hex(case, "config.hex")
    words = read_hex(case, "steer.hex")
    steering = [arf.unpack_vectors(words[8 * j:8 * j + 8]) for j in range(arf.LANE_BINS)]
    snaps = [arf.unpack_snapshot(word) for word in read_hex(case, "snap.hex")]
    outputs = read_hex(case, "out.hex")
    assert len(words) == 512 and len(snaps) == count and len(outputs) == count
    return arf.Lane(steering, forget_shift, load_shift, enable), snaps, outputs, faults


def replay_lane(case):
    lane, snaps, outputs, faults = lane_from_files(case)
    produced = [arf.pack_output(lane.step(x)) for x in snaps]
    assert produced == outputs, f"{case}: model differs from out.hex"
    assert lane.faults == faults
    return snaps, outputs, faults


def test_cases_are_current():
    expected = {"lane_basic", "lane_illcond", "lane_disabled", "top_workload", "top_illcond", "top_weak_steering"}
    present = {name for name in os.listdir(CASES)
               if os.path.isdir(os.path.join(CASES, name)) and name.startswith(("lane_", "top_"))}
    assert present == expected, f"case folders {sorted(present)}"

    for name, case in gv.build_cases().items():
        if name.startswith("lane_"):
            assert read_hex(name, "out.hex") == [arf.pack_output(y) for y in case["outputs"]], name
            assert read_hex(name, "snap.hex") == [arf.pack_snapshot(x) for x in case["snaps"]], name
        else:
            assert read_hex(name, "dma.hex") == case["dma"], name
            assert read_hex(name, "snap.hex") == [(int(f) << 96) | arf.pack_snapshot(x) for x, f in case["snaps"]]


def test_snapshots_do_not_clip():
    for case in sorted(os.listdir(CASES)):
        if not os.path.isdir(os.path.join(CASES, case)) or not case.startswith(("lane_", "top_")):
            continue
        words = read_hex(case, "snap.hex")
        peak = max(abs(p) for word in words for x in arf.unpack_snapshot(word) for p in x)
        print(f"  {case}: peak input {peak} of 2047")
        assert peak < 2047


def test_steering_is_unit_norm():
    for case in ("lane_basic", "top_workload"):
        words = read_hex(case, "steer.hex")
        for base in range(0, len(words), 8):
            for vector in arf.unpack_vectors(words[base:base + 8]):
                norm = sum(re * re + im * im for re, im in vector) / 2.0 ** 30
                assert abs(norm - 1) < 1e-3


def test_lane_basic():
    snaps, outputs, faults = replay_lane("lane_basic")
    assert read_hex("lane_basic", "config.hex")[:3] == [4, 3, 1] and len(snaps) == 768
    late = outputs[8 * arf.LANE_BINS:]
    assert all(word != 0 for word in late), "zero output after range sample 8"
    assert all(word == 0 for word in outputs[:arf.LANE_BINS])
    print(f"  lane_basic: {sum(w != 0 for w in outputs)} non-zero outputs of {len(outputs)}, "
          f"all {len(late)} from range sample 8 on, {faults} faults")


def test_lane_illcond():
    snaps, outputs, faults = replay_lane("lane_illcond")
    assert read_hex("lane_illcond", "config.hex")[:3] == [2, 7, 1] and len(snaps) == 768

    # eigenvalue spread of the averaged covariance of a bin
    spreads = []
    for j in range(arf.LANE_BINS):
        x = np.array([[complex(*v) for v in snaps[r * arf.LANE_BINS + j]] for r in range(12)])
        eigen = np.linalg.eigvalsh(x.T @ x.conj() / 12)
        spreads.append(10 * np.log10(eigen[-1] / eigen[-2]))
    print(f"  lane_illcond: {faults} faults, median eigenvalue spread {np.median(spreads):.1f} dB")
    assert faults == 0
    assert all(word != 0 for word in outputs[8 * arf.LANE_BINS:])


def test_lane_disabled():
    snaps, outputs, faults = replay_lane("lane_disabled")
    assert read_hex("lane_disabled", "config.hex") == [4, 3, 0, 128, 0]
    assert outputs == [0] * 128


def check_top(case, config, settled=8):
    forget_shift, load_shift, ctrl, count, samples, irq_status = read_hex(case, "config.hex")
    assert [forget_shift, load_shift, ctrl] == config
    words = read_hex(case, "steer.hex")
    steering = [[arf.unpack_vectors(words[512 * l + 8 * j:512 * l + 8 * j + 8]) for j in range(arf.LANE_BINS)]
                for l in range(arf.LANES)]
    snaps = read_hex(case, "snap.hex")
    dma = read_hex(case, "dma.hex")
    assert len(words) == 2048 and len(snaps) == count and len(dma) == samples
    assert samples == count // arf.BINS * arf.POINTS
    assert [word >> 96 for word in snaps] == [int(i % arf.BINS == 0) for i in range(count)]

    top = arf.Top(steering, forget_shift, load_shift, ctrl)
    produced = []
    for word in snaps:
        produced.extend(top.step(arf.unpack_snapshot(word), bool(word >> 96)))
    assert produced == dma and top.irq_status == irq_status

    order = [t % 4 + 4 * arf.bitrev8(t // 4) for t in range(arf.POINTS)]
    for base in range(0, samples, arf.POINTS):
        block = dma[base:base + arf.POINTS]
        assert [(w >> 32) & 0x3FF for w in block] == order
        assert [w >> 42 for w in block] == [0] * (arf.POINTS - 1) + [1]
    late = dma[settled * arf.POINTS:]
    print(f"  {case}: {count} snapshots, {samples} samples, IRQ_STATUS {irq_status:#x}, "
          f"rms from range sample {settled} on {np.sqrt(np.mean([float(arf.signed(w, 16)) ** 2 for w in late])):.1f} LSB")
    return irq_status


def test_top_workload():
    assert check_top("top_workload", [4, 3, 0xF]) == 0


def test_top_illcond():
    assert check_top("top_illcond", [2, 7, 0xF]) == 0


def test_top_weak_steering():
    assert check_top("top_weak_steering", [4, 3, 0xF], settled=1) == 0

    words = read_hex("top_weak_steering", "steer.hex")
    nudged = 0
    for l in range(arf.LANES):
        for j in range(arf.LANE_BINS):
            vectors = arf.unpack_vectors(words[512 * l + 8 * j:512 * l + 8 * j + 8])
            plain = gv.steering_vectors(arf.LANES * j + l, gv.WEAK_NORM)
            for vector, start in zip(vectors, plain):
                assert vector[:3] == start[:3]
                assert all(abs(a - b) <= gv.NUDGE for a, b in zip(vector[3], start[3]))
                nudged += vector != start
    print(f"  top_weak_steering: {nudged} vectors nudged onto a rounding step")
    assert nudged >= 16


if __name__ == "__main__":
    run(dict(globals()))

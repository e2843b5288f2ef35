"""Shared setup for the model self-tests."""

import os
import sys
import time
import traceback

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import arf_model as arf  # noqa: E402


def to_complex(values, frac):
    return np.array([complex(re, im) for re, im in values]) / 2.0 ** frac


def snr_db(reference, measured):
    reference = np.asarray(reference)
    error = np.asarray(measured) - reference
    return 10 * np.log10(np.sum(np.abs(reference) ** 2) / max(np.sum(np.abs(error) ** 2), 1e-30))


def clamp_q14(w):
    high = 32767 / 16384
    return np.clip(w.real, -2, high) + 1j * np.clip(w.imag, -2, high)


def float_weights(cov, steering, load_shift, clamp=True):
    """Ideal MVDR weights of the loaded covariance, w = R^-1 a / (a^H R^-1 a).

    With clamp set, each part is limited to the Q14 range as the weight
    memory limits it, so that we compare precision apart from saturation.
    """
    matrix = np.diag(np.array(cov[:4], dtype=float)).astype(complex)
    for p, (i, j) in enumerate(arf.PAIRS):
        matrix[i, j] = complex(cov[4 + 2 * p], cov[5 + 2 * p])
        matrix[j, i] = np.conj(matrix[i, j])
    matrix += np.eye(4) * max(cov[:4]) / 2.0 ** load_shift
    weights = []
    for s in range(4):
        a = to_complex(steering[s], 15)
        w = np.linalg.solve(matrix, a)
        w = w / np.vdot(a, w).real
        weights.append(clamp_q14(w) if clamp else w)
    return weights


def run(namespace):
    """Runs every test_* function in order and exits non-zero if one fails."""
    failed = []
    count = 0
    for name, test in namespace.items():
        if not name.startswith("test_") or not callable(test):
            continue
        count += 1
        start = time.time()
        try:
            test()
            print(f"PASS {name} ({time.time() - start:.1f} s)")
        except Exception:
            traceback.print_exc()
            print(f"FAIL {name}")
            failed.append(name)
    print(f"{count} tests, {len(failed)} failed")
    sys.exit(1 if failed else 0)

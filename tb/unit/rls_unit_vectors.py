#!/usr/bin/env python3
"""Vectors and expected results for tb/unit/rls_engine_unit_tb.sv.

usage: rls_unit_vectors.py FOLDER steady|stress FRAMES SEED

steady starts from the initialized covariance and feeds sinusoidal
references. stress loads random covariances (up to full scale and around the
ceiling), random weights, full-scale references and samples, so that the
saturations and clamps of the update are reached. The expected values come
from the Regressor of model/hoylake_model.py.
"""

import math
import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
from hoylake_model import CEIL, P0, Regressor  # noqa: E402

FULL = (1 << 31) - 1


def word(value, bits):
    return f"{int(value) & ((1 << bits) - 1):0{(bits + 3) // 4}x}"


def sine_references(theta):
    x = []
    for harmonic in range(1, 9):
        x.append(int(round(131071 * math.sin(harmonic * theta))))
        x.append(int(round(131071 * math.cos(harmonic * theta))))
    return x


def stress_state(rng):
    P = np.zeros((32, 16, 16), dtype=np.int64)
    w = np.zeros((32, 16), dtype=np.int64)
    for c in range(32):
        kind = rng.choice(["small", "steady", "big", "full", "ceiling"])
        span = {"small": 1 << 20, "steady": 1 << 24, "big": 1 << 29, "full": FULL, "ceiling": 1 << 26}[kind]
        for i in range(16):
            for j in range(i, 16):
                value = rng.choice([rng.randint(-span, span), span, -span - (kind == "full")])
                if i == j and kind == "ceiling":
                    value = rng.choice([CEIL - 1, CEIL, CEIL + 5, rng.randint(1 << 25, 1 << 30)])
                elif i == j:
                    value = min(abs(value), FULL)
                P[c, i, j] = value
                P[c, j, i] = value
            w[c, i] = rng.choice([rng.randint(-FULL - 1, FULL), rng.randint(-(1 << 20), 1 << 20), FULL, -FULL - 1])
    return P, w


def main():
    folder = pathlib.Path(sys.argv[1])
    scenario = sys.argv[2]
    frames = int(sys.argv[3])
    rng = random.Random(int(sys.argv[4]))
    folder.mkdir(parents=True, exist_ok=True)

    regressor = Regressor()
    preload = scenario == "stress"
    if preload:
        regressor.P, regressor.w = stress_state(rng)

    (folder / "init_p.hex").write_text("".join(word(v, 32) + "\n" for v in regressor.P.reshape(-1)))
    (folder / "init_w.hex").write_text("".join(word(v, 32) + "\n" for v in regressor.w.reshape(-1)))

    theta = rng.random() * 2 * math.pi
    frame_lines, e_lines, p_lines, w_lines = [], [], [], []
    updates = 0
    for m in range(frames):
        shift = rng.randint(8, 14)
        if preload:
            active = rng.random() < 0.85
            x = [rng.choice([rng.randint(-131071, 131071), 131071, -131071, 0]) for _ in range(16)]
            d = [rng.choice([rng.randint(-(1 << 23), (1 << 23) - 1), (1 << 23) - 1, -(1 << 23), rng.randint(-100, 100)])
                 for _ in range(32)]
            frozen = [rng.random() < 0.2 for _ in range(32)]
        else:
            active = m % 5 != 3
            theta += 0.4 + rng.random() * 0.2
            x = sine_references(theta)
            amplitude = rng.randint(1000, 3000000)
            d = [int(amplitude * math.sin(theta + c * 0.3)) + rng.randint(-2000, 2000) for c in range(32)]
            frozen = [rng.random() < 0.1 for _ in range(32)]

        regressor.shift = shift
        result = regressor.step(np.array(d), np.array(frozen), np.array(x), active, 6)
        updates += int(np.count_nonzero(result["update"]))

        values = [shift, int(active)] + [v & 0x3FFFF for v in x] + [v & 0xFFFFFF for v in d] + [int(f) for f in frozen]
        frame_lines.append(" ".join(f"{v:x}" for v in values))
        e_lines.extend(word(v, 24) for v in result["e"])
        p_lines.extend(word(v, 32) for v in regressor.P.reshape(-1))
        w_lines.extend(word(v, 32) for v in regressor.w.reshape(-1))

    (folder / "frames.hex").write_text("\n".join(frame_lines) + "\n")
    (folder / "expect_e.hex").write_text("\n".join(e_lines) + "\n")
    (folder / "expect_p.hex").write_text("\n".join(p_lines) + "\n")
    (folder / "expect_w.hex").write_text("\n".join(w_lines) + "\n")
    (folder / "meta.hex").write_text(f"{frames:x}\n{int(preload):x}\n")
    print(f"{scenario}: {frames} frames, {updates} full channel updates")


if __name__ == "__main__":
    main()

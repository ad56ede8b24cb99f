#!/usr/bin/env python3
"""Quick self-checks of the reference model."""

import argparse
import math
import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import hoylake_model as model
import sine_table

# Each check takes wrong=True to feed itself one deliberately wrong input,
# which must make it fail.


def check_rounding(wrong):
    value = 3 if wrong else -3
    assert model.rnd(value, 1) == -1, "rnd(-3, 1) must round the half up to -1"
    assert model.rnd(3, 1) == 2
    assert model.rnd(-5, 2) == -1
    assert model.rnd(-6, 2) == -1
    assert model.rnd(-7, 2) == -2
    assert model.sat(1 << 23, 24) == (1 << 23) - 1
    assert model.sat(-(1 << 23) - 1, 24) == -(1 << 23)
    assert model.sat(-(1 << 31), 32) == -(1 << 31)
    array = np.array([-(1 << 40), 5, 1 << 40], dtype=np.int64)
    assert list(model.sat(array, 32)) == [-(1 << 31), 5, (1 << 31) - 1]


def check_isqrt(wrong):
    generator = random.Random(7)
    gammas = [model.GAMMA_MIN, model.GAMMA_MAX] + [generator.randint(model.GAMMA_MIN, model.GAMMA_MAX) for _ in range(2000)]
    roots = model.reciprocal_root(np.array(gammas, dtype=np.int64))
    if wrong:
        gammas[5] += 4096
    for gamma, root in zip(gammas, roots):
        root = int(root)
        assert root * root * gamma <= 1 << 52 < (root + 1) * (root + 1) * gamma, f"gamma {gamma} r {root}"
    assert int(roots[0]) == 92681 and int(roots[1]) == 16384


def check_sine_table(wrong):
    values, steps = sine_table.TABLE
    assert values[0] == 0 and values[1] == 1608 and values[64] == 92681 and values[128] == 131071
    assert steps[0] == 1608 and steps[127] == 10 and steps[128] == 0
    assert sine_table.word(1) == 0x19240648
    phase = 1 << 29 if wrong else 0
    assert model.sine(phase) == 0, f"sine({phase})"
    assert model.sine(1 << 30) == 131071
    assert model.sine(1 << 31) == 0
    assert model.sine(3 << 30) == -131071
    assert model.cosine(0) == 131071
    assert model.sine(1 << 28) == 50159
    rom = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "sine_rom.v"
    assert rom.read_text() == sine_table.verilog(), "rtl/sine_rom.v is not the generator's output"


def check_symmetry(wrong):
    generator = np.random.default_rng(5)
    regressor = model.Regressor(channels=4, shift=8)
    regressor.P[:, 0, 0] = model.CEIL
    if wrong:
        regressor.P[2, 3, 5] += 1
    for n in range(50):
        theta = (n * 26843546 + 12345) & 0xFFFFFFFF
        x = model.references(theta)
        d = generator.integers(-500000, 500000, 4)
        regressor.step(d, np.zeros(4, dtype=bool), x, True, 6)
    assert np.array_equal(regressor.P, np.transpose(regressor.P, (0, 2, 1))), "P is not symmetric"


def check_interpolation(wrong):
    # The closing sample rewrites frames 1 to 8, and frame 9 reads frame 1 after the rewrite.
    blanking = model.Blanking(channels=1)
    gap = 9 if wrong else 8
    inputs = [5000] + [model.FULL_SCALE[1]] * gap + [-7001] + [0] * 8
    read = []
    for frame, sample in enumerate(inputs):
        d, frozen = blanking.step(frame, [sample], 0)
        read.append((int(d[0]), bool(frozen[0])))
    assert read[9:17] == [(value, True) for value in (3667, 2333, 1000, -334, -1667, -3001, -4334, -5668)], read[9:17]


def check_update_matches_plain_integers(wrong):
    # One update of the vectorized regressor against the spec's lines in plain integers.
    generator = random.Random(3)
    s, mu = 10, 6
    P = [[0] * 16 for _ in range(16)]
    for i in range(16):
        for j in range(i, 16):
            P[i][j] = P[j][i] = generator.randint(-(1 << 26), 1 << 26)
        P[i][i] = generator.randint(1 << 28, (1 << 29) + (1 << 20))
    w = [generator.randint(-(1 << 30), 1 << 30) for _ in range(16)]
    x = model.references(0x1234ABCD)
    d, na, nb = 1234567, -55555, 77777

    regressor = model.Regressor(channels=1, shift=s)
    regressor.P[0] = np.array(P)
    regressor.w[0] = np.array(w)
    regressor.na[0], regressor.nb[0] = na, nb
    result = regressor.step([d], [False], x, True, mu)

    rnd, sat = model.rnd, model.sat
    y = sat(rnd(sum(w[j] * x[j] for j in range(16)), 25), 24)
    e = sat(d - y, 24)
    u = [sum(P[i][j] * x[j] for j in range(16)) for i in range(16)]
    u32 = [sat(rnd(value, 17), 32) for value in u]
    g = sum(x[i] * u32[i] for i in range(16))
    gamma = min(max(model.lambda_word(s) + rnd(g, 21 + s), 1 << 19), (1 << 24) - 1)
    r = math.isqrt((1 << 52) // gamma)
    v = [sat(rnd(value * r, 28), 18) for value in u32]
    k = [sat(rnd(value * r, 16), 18) for value in v]
    expected = [[0] * 16 for _ in range(16)]
    for i in range(16):
        for j in range(16):
            t = P[i][j] - rnd(v[i] * v[j], s)
            if P[i][i] < model.CEIL and P[j][j] < model.CEIL:
                t = t + (t >> s)
            expected[i][j] = sat(t, 32)
    w_new = [sat(w[i] + rnd(k[i] * e, 4 + s), 32) for i in range(16)]
    out = sat(e - rnd(na * x[0] + nb * x[1], 25), 24)
    na_new = sat(na + rnd(out * x[0], 9 + mu), 32)

    if wrong:
        expected[4][9] += 1
    assert int(result["gamma"][0]) == gamma and int(result["r"][0]) == r
    assert int(result["out"][0]) == out and int(regressor.na[0]) == na_new
    assert regressor.w[0].tolist() == w_new
    assert regressor.P[0].tolist() == expected, "P after pass 2 differs"


CHECKS = {
    "rounding": check_rounding,
    "isqrt": check_isqrt,
    "sine": check_sine_table,
    "symmetry": check_symmetry,
    "interpolation": check_interpolation,
    "update": check_update_matches_plain_integers,
}


def main():
    parser = argparse.ArgumentParser(description="Quick self-checks of the model.")
    parser.add_argument("--wrong", choices=sorted(CHECKS), help="feed this check a deliberately wrong input")
    args = parser.parse_args()
    passed = failed = 0
    for name, check in CHECKS.items():
        try:
            check(name == args.wrong)
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error}")
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

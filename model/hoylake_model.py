#!/usr/bin/env python3
"""Bit-exact frame-level model of the Hoylake-ARF datapath."""

import argparse
import collections
import pathlib
import sys

import numpy as np

from sine_table import TABLE

CHANNELS = 32
REFERENCES = 16
HISTORY = 9
DELAY = 8
OUTPUT_DELAY = 2

P0 = 1 << 29
CEIL = 1 << 29
GAMMA_MIN = 1 << 19
GAMMA_MAX = (1 << 24) - 1
FULL_SCALE = ((1 << 23) - 1, -(1 << 23))

DEFAULTS = {
    "RLS_SHIFT": 12,
    "STIM_FREQ": 2684355,
    "KP": 24,
    "KI": 30,
    "LOCK_MIN": 131072,
    "NOTCH_MU": 6,
}

ADDRESS_RLS_SHIFT = 0x04
ADDRESS_STIM_FREQ = 0x05
ADDRESS_PLL_GAIN = 0x06
ADDRESS_LOCK_MIN = 0x07
ADDRESS_NOTCH_MU = 0x08


# Rounding and saturation

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def lambda_word(shift):
    return ((1 << (21 + shift)) // ((1 << shift) + 1) + 1) // 2


def isqrt_array(value):
    root = np.floor(np.sqrt(value.astype(np.float64))).astype(np.int64)
    for _ in range(2):
        root = np.where(root * root > value, root - 1, root)
        root = np.where((root + 1) * (root + 1) <= value, root + 1, root)
    return root


def reciprocal_root(gamma):
    return isqrt_array((1 << 52) // gamma)


def signed24(word):
    word &= 0xFFFFFF
    return word - (1 << 24) if word & 0x800000 else word


# Sine table lookup

def sine(phase):
    values, steps = TABLE
    phase &= 0xFFFFFFFF
    quadrant = phase >> 30
    angle = (phase >> 16) & 0x3FFF
    position = angle if quadrant & 1 == 0 else 16384 - angle
    index = position >> 7
    fraction = position & 127
    value = values[index] + ((steps[index] * fraction) >> 7)
    return -value if quadrant & 2 else value


def cosine(phase):
    return sine(phase + (1 << 30))


def references(theta):
    x = []
    for harmonic in range(1, 9):
        phase = harmonic * theta
        x.append(sine(phase))
        x.append(cosine(phase))
    return x


# Configuration

def configuration(writes=()):
    config = dict(DEFAULTS)
    for address, data in writes:
        if address == ADDRESS_RLS_SHIFT:
            config["RLS_SHIFT"] = min(max(data & 0xFFFFFFFF, 8), 14)
        elif address == ADDRESS_STIM_FREQ:
            config["STIM_FREQ"] = data & 0xFFFFFFFF
        elif address == ADDRESS_PLL_GAIN:
            config["KP"] = data & 0x1F
            config["KI"] = (data >> 8) & 0x1F
        elif address == ADDRESS_LOCK_MIN:
            config["LOCK_MIN"] = data & 0xFFFFFF
        elif address == ADDRESS_NOTCH_MU:
            config["NOTCH_MU"] = data & 0xF
        elif address in (0x02, 0x0A, 0x0B):
            raise ValueError(f"register 0x{address:02x} is not modelled")
    return config


class Statistics:
    """Saturation counts and the largest magnitudes seen."""

    def __init__(self):
        self.count = collections.Counter()
        self.peak = collections.defaultdict(int)

    def event(self, name, condition):
        hits = int(np.count_nonzero(condition))
        if hits:
            self.count[name] += hits

    def saturation(self, name, value, bits):
        high = (1 << (bits - 1)) - 1
        low = -(1 << (bits - 1))
        self.event(name, (value > high) | (value < low))

    def record(self, name, value):
        magnitude = int(np.max(np.abs(value))) if np.size(value) else 0
        if magnitude > self.peak[name]:
            self.peak[name] = magnitude


# Reference generator

class Refgen:
    def __init__(self):
        self.theta = 0
        self.pa = 0
        self.pb = 0
        self.integ = 0
        self.previous = 0
        self.good_count = 0
        self.bad_count = 0
        self.locked = 0
        self.history = collections.deque([(0, 0)] * HISTORY, maxlen=HISTORY)

    def step(self, current, config, stats=None):
        sn = sine(self.theta)
        cs = cosine(self.theta)
        pred = rnd(self.pa * sn + self.pb * cs, 25)
        err = sat(current - pred, 24)
        half = sine(config["STIM_FREQ"] >> 1)
        scaled = rnd(current * half, 16)
        scaled_previous = rnd(self.previous * half, 16)
        step = current - self.previous
        energy = step * step + scaled * scaled_previous
        least = rnd(config["LOCK_MIN"] * half, 16)
        good = energy >= least * least
        was = self.locked

        if good:
            self.bad_count = 0
            self.good_count = min(self.good_count + 1, 31)
            if self.good_count >= 16:
                self.locked = 1
        else:
            self.good_count = 0
            self.bad_count = min(self.bad_count + 1, 7)
            if self.bad_count >= 4:
                self.locked = 0

        self.history.append((self.theta, self.locked))

        pa = self.pa + rnd(err * sn, 12)
        pb = self.pb + rnd(err * cs, 12)
        if was and not self.locked:
            self.pa = 0
            self.pb = 0
            self.integ = 0
        else:
            self.pa = sat(pa, 32)
            self.pb = sat(pb, 32)
        integ = self.integ + rnd(self.pb, config["KI"])
        self.integ = sat(integ, 32)
        self.theta = (self.theta + config["STIM_FREQ"] + self.integ + rnd(self.pb, config["KP"])) & 0xFFFFFFFF
        self.previous = current

        if stats is not None:
            stats.saturation("refgen err", np.array(current - pred), 24)
            stats.saturation("refgen pa/pb", np.array([pa, pb]), 32)
            stats.saturation("refgen integ", np.array(integ), 32)

    def oldest(self):
        theta, _ = self.history[0]
        active = all(flag for _, flag in self.history)
        return references(theta), active


# Blanking

def interpolation_factor(count):
    return ((1 << 17) + count) // (2 * count)


class Blanking:
    def __init__(self, channels=CHANNELS):
        self.value = np.zeros((DELAY, channels), dtype=np.int64)
        self.flag = np.ones((DELAY, channels), dtype=bool)
        self.last_good = np.zeros(channels, dtype=np.int64)
        self.run = np.full(channels, 9, dtype=np.int64)

    def step(self, frame, samples, flagged):
        samples = np.asarray(samples, dtype=np.int64)
        bad = (samples == FULL_SCALE[0]) | (samples == FULL_SCALE[1]) | bool(flagged)

        # bridge a closed gap
        closing = np.flatnonzero(~bad & (self.run >= 1) & (self.run <= 8))
        for channel in closing:
            gap = int(self.run[channel])
            start = int(self.last_good[channel])
            diff = int(samples[channel]) - start
            factor = interpolation_factor(gap + 1)
            for j in range(1, gap + 1):
                slot = (frame - gap - 1 + j) % DELAY
                self.value[slot, channel] = start + ((diff * j * factor + (1 << 15)) >> 16)
                self.flag[slot, channel] = True

        # read frame m-8
        slot = frame % DELAY
        d = self.value[slot].copy()
        frozen = self.flag[slot].copy()

        # write frame m
        self.value[slot] = np.where(bad, self.last_good, samples)
        self.flag[slot] = bad
        self.last_good = np.where(bad, self.last_good, samples)
        self.run = np.where(bad, np.minimum(self.run + 1, 9), 0)
        return d, frozen


# Regressor and notch

class Regressor:
    """RLS update and notch for a batch of channels."""

    # Every product and sum below stays under 2^53, so int64 is exact. The
    # references may differ per channel (shape (C, 16)), which lets the long
    # checks run several fundamentals side by side.

    def __init__(self, channels=CHANNELS, shift=12, ceiling=True):
        self.shift = shift
        self.ceiling = ceiling
        self.P = np.zeros((channels, REFERENCES, REFERENCES), dtype=np.int64)
        index = np.arange(REFERENCES)
        self.P[:, index, index] = P0
        self.w = np.zeros((channels, REFERENCES), dtype=np.int64)
        self.na = np.zeros(channels, dtype=np.int64)
        self.nb = np.zeros(channels, dtype=np.int64)

    def step(self, d, frozen, x, active, mu, stats=None):
        s = self.shift
        channels = self.P.shape[0]
        x = np.broadcast_to(np.asarray(x, dtype=np.int64), (channels, REFERENCES))
        d = np.asarray(d, dtype=np.int64)
        active = np.broadcast_to(np.asarray(active, dtype=bool), (channels,))
        update = active & ~np.asarray(frozen, dtype=bool)

        # a-priori error
        y_sum = np.sum(self.w * x, axis=1)
        y = sat(rnd(y_sum, 25), 24)
        e = np.where(active, sat(d - y, 24), d)

        # pass 1
        products = self.P * x[:, None, :]
        u = np.sum(products, axis=2)
        u32 = sat(rnd(u, 17), 32)
        g = np.sum(x * u32, axis=1)
        gamma = np.clip(lambda_word(s) + rnd(g, 21 + s), GAMMA_MIN, GAMMA_MAX)
        r = reciprocal_root(gamma)
        v = sat(rnd(u32 * r[:, None], 28), 18)
        k = sat(rnd(v * r[:, None], 16), 18)

        # pass 2
        t = self.P - rnd(v[:, :, None] * v[:, None, :], s)
        if self.ceiling:
            below = np.diagonal(self.P, axis1=1, axis2=2) < CEIL
            grow = below[:, :, None] & below[:, None, :]
            t = np.where(grow, t + (t >> s), t)
        else:
            t = t + (t >> s)
        P = sat(t, 32)
        w = sat(self.w + rnd(k * e[:, None], 4 + s), 32)

        # notch
        x0 = x[:, 0]
        x1 = x[:, 1]
        notch = rnd(self.na * x0 + self.nb * x1, 25)
        out = np.where(active, sat(e - notch, 24), e)
        na = sat(self.na + rnd(out * x0, 9 + mu), 32)
        nb = sat(self.nb + rnd(out * x1, 9 + mu), 32)

        if stats is not None:
            stats.saturation("y", rnd(y_sum[active], 25), 24)
            stats.saturation("e", (d - y)[active], 24)
            stats.saturation("out", (e - notch)[active], 24)
        if stats is not None and update.any():
            mask = update
            stats.saturation("u32", rnd(u[mask], 17), 32)
            unclamped = lambda_word(s) + rnd(g[mask], 21 + s)
            stats.event("gamma below 2^19", unclamped < GAMMA_MIN)
            stats.event("gamma above 2^24-1", unclamped > GAMMA_MAX)
            stats.saturation("v", rnd(u32[mask] * r[mask, None], 28), 18)
            stats.saturation("k", rnd(v[mask] * r[mask, None], 16), 18)
            stats.saturation("P", t[mask], 32)
            stats.saturation("w", (self.w + rnd(k * e[:, None], 4 + s))[mask], 32)
            stats.saturation("notch", np.concatenate([(self.na + rnd(out * x0, 9 + mu))[mask],
                                                      (self.nb + rnd(out * x1, 9 + mu))[mask]]), 32)
            stats.record("accumulator", np.cumsum(products[mask], axis=2))
            stats.record("g accumulator", np.cumsum((x * u32)[mask], axis=1))
            stats.record("v", v[mask])
            stats.record("P", P[mask])
            stats.record("P diagonal", np.diagonal(P[mask], axis1=1, axis2=2))

        self.P = np.where(update[:, None, None], P, self.P)
        self.w = np.where(update[:, None], w, self.w)
        self.na = np.where(update, na, self.na)
        self.nb = np.where(update, nb, self.nb)

        return {
            "d": d, "frozen": np.asarray(frozen, dtype=bool), "active": active, "update": update,
            "y": y, "e": e, "g": g, "gamma": gamma, "r": r, "v": v, "k": k, "out": out,
            "p00": self.P[:, 0, 0],
        }


# Whole datapath

class Chip:
    def __init__(self, config):
        self.config = config
        self.blanking = Blanking()
        self.refgen = Refgen()
        self.regressor = Regressor(shift=config["RLS_SHIFT"])
        self.stats = Statistics()
        self.frame = 0
        self.first_locked = None
        self.first_active = None

    def step(self, samples, current, flag_word):
        m = self.frame
        d, frozen = self.blanking.step(m, samples, flag_word & 1)
        self.refgen.step(current, self.config, self.stats)
        x, active = self.refgen.oldest()
        if self.refgen.locked and self.first_locked is None:
            self.first_locked = m
        if active and self.first_active is None:
            self.first_active = m
        result = self.regressor.step(d, frozen, x, active, self.config["NOTCH_MU"], self.stats)
        self.frame += 1
        return result


def run(config, samples, current, flag_word, trace=None):
    """Return the expected host samples, one row of 32 per output frame."""
    chip = Chip(config)
    frames = len(current)
    expected = np.zeros((frames, CHANNELS), dtype=np.int64)
    for m in range(frames):
        result = chip.step(samples[m], int(current[m]), int(flag_word[m]))
        if m + OUTPUT_DELAY < frames:
            expected[m + OUTPUT_DELAY] = result["out"]
        if trace is not None:
            trace(m, result, chip)
    return expected, chip


# Case files

def read_words(path):
    return [int(word, 16) for word in path.read_text().split()]


def read_case(folder):
    folder = pathlib.Path(folder)
    frames, checked, writes = read_words(folder / "meta.hex")
    register_words = read_words(folder / "regs.hex")
    pairs = [(register_words[2 * n], register_words[2 * n + 1]) for n in range(writes)]
    words = np.array([signed24(word) for word in read_words(folder / "stim.hex")], dtype=np.int64)
    words = words.reshape(frames, 40)
    samples = words[:, :CHANNELS]
    current = words[:, CHANNELS]
    flag_word = words[:, CHANNELS + 1] & 0xFFFFFF
    expected = None
    if (folder / "expect.hex").exists():
        expect_words = read_words(folder / "expect.hex")
        expected = np.array([signed24(word) for word in expect_words], dtype=np.int64).reshape(-1, CHANNELS)
    return {"frames": frames, "checked": checked, "writes": pairs, "samples": samples,
            "current": current, "flag_word": flag_word, "expected": expected}


def write_case(folder, description, writes, samples, current, flag_word, expected):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    frames = len(current)

    (folder / "meta.hex").write_text(f"{frames:08x}\n{frames:08x}\n{len(writes):08x}\n")

    pairs = writes if writes else [(0, 0)]
    (folder / "regs.hex").write_text("".join(f"{address:08x} {data:08x}\n" for address, data in pairs))

    lines = []
    for m in range(frames):
        words = list(samples[m]) + [current[m], flag_word[m]] + [0] * 6
        lines.append(" ".join(f"{int(word) & 0xFFFFFF:06x}" for word in words))
    (folder / "stim.hex").write_text("\n".join(lines) + "\n")

    lines = [" ".join(f"{int(word) & 0xFFFFFF:06x}" for word in row) for row in expected]
    (folder / "expect.hex").write_text("\n".join(lines) + "\n")

    (folder / "README").write_text(f"Generated by model/gen_cases.py: {description}\n")


# Command line

def parse_range(text, limit):
    if text is None:
        return range(limit)
    if ":" in text:
        first, last = text.split(":")
        return range(int(first or 0), int(last) if last else limit)
    return range(int(text), int(text) + 1)


def trace_printer(channels, frames):
    wanted_frames = set(frames)

    def show(value, computed):
        return str(int(value)) if computed else "-"

    def trace(m, result, chip):
        if m not in wanted_frames:
            return
        for c in channels:
            updated = bool(result["update"][c])
            print(f"frame {m} ch {c} d={int(result['d'][c])} frozen={int(result['frozen'][c])} "
                  f"active={int(result['active'][c])} y={int(result['y'][c])} e={int(result['e'][c])} "
                  f"gamma={show(result['gamma'][c], updated)} r={show(result['r'][c], updated)} "
                  f"v0={show(result['v'][c][0], updated)} k0={show(result['k'][c][0], updated)} "
                  f"out={int(result['out'][c])} P00={int(result['p00'][c])}")

    return trace


def main():
    parser = argparse.ArgumentParser(description="Run a test case through the model and compare with its expect.hex.")
    parser.add_argument("case", help="case folder, for example tests/cases/workload")
    parser.add_argument("--trace", action="store_true", help="print the per-channel values of every frame")
    parser.add_argument("--channels", help="channels to trace, such as 3 or 0:8")
    parser.add_argument("--frames", help="processing frames to trace, such as 40:60")
    args = parser.parse_args()

    case = read_case(args.case)
    config = configuration(case["writes"])
    trace = None
    if args.trace:
        print("frame m regresses the sample of input frame m-8, which leaves in output frame m+2")
        trace = trace_printer(parse_range(args.channels, CHANNELS), parse_range(args.frames, case["frames"]))
    expected, chip = run(config, case["samples"], case["current"], case["flag_word"], trace)

    print(f"config {config}")
    print(f"first locked frame {chip.first_locked}, first active frame {chip.first_active}")
    for name, hits in sorted(chip.stats.count.items()):
        print(f"saturated {name}: {hits}")
    if case["expected"] is None:
        print("no expect.hex to compare")
        return 1
    checked = case["checked"]
    differ = np.argwhere(expected[:checked] != case["expected"][:checked])
    if len(differ):
        for frame, channel in differ[:10]:
            print(f"mismatch output frame {frame} channel {channel}: "
                  f"model {expected[frame, channel]} file {case['expected'][frame, channel]}")
        print(f"{len(differ)} samples differ")
        return 1
    print(f"expect.hex matches, {checked} output frames")
    return 0


if __name__ == "__main__":
    sys.exit(main())

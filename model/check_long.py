#!/usr/bin/env python3
"""Long model runs: covariance bounds (DR-1, DR-2, DR-7), refgen lock and the long workload."""

import argparse
import math
import multiprocessing
import os
import sys
import time

os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

import gen_cases
import hoylake_model as model

UPDATES = 100000
FRAME_RATE = 16000


def phase_step(hertz):
    return round(hertz * 2 ** 32 / FRAME_RATE)


def current_noise(rng, amplitude, frames):
    return rng.integers(-amplitude, amplitude + 1, frames)


def settings(hertz, lock_min=None, writes=()):
    writes = [(model.ADDRESS_STIM_FREQ, phase_step(hertz))] + list(writes)
    if lock_min is not None:
        writes.append((model.ADDRESS_LOCK_MIN, lock_min))
    return model.configuration(writes)


RULE_LOCK_MIN = gen_cases.rule_lock_min(phase_step(1))


def channel_inputs(seed, frames, channels, hertz):
    rng = np.random.default_rng(seed)
    phase = np.arange(frames, dtype=np.float64) * phase_step(hertz) / 2.0 ** 32
    clean = gen_cases.eeg_noise(rng, frames, channels)
    artifact = gen_cases.artifact(rng, phase, channels)
    return clean, artifact


class Watch:
    """Per-update checks of P: exact symmetry, the diagonal bound and the largest word."""

    def __init__(self, shift):
        self.bound = model.CEIL + (model.CEIL >> shift)
        self.asymmetric = 0
        self.over_bound = 0
        self.largest_diagonal = 0
        self.largest_word = 0

    def look(self, P):
        if not np.array_equal(P, np.transpose(P, (0, 2, 1))):
            self.asymmetric += 1
        diagonal = int(np.diagonal(P, axis1=1, axis2=2).max())
        self.largest_diagonal = max(self.largest_diagonal, diagonal)
        self.largest_word = max(self.largest_word, int(np.abs(P).max()))
        if diagonal > self.bound:
            self.over_bound += 1

    def lines(self):
        return [
            f"asymmetric updates {self.asymmetric}",
            f"largest diagonal {self.largest_diagonal} (bound CEIL + CEIL>>s = {self.bound})",
            f"largest |P| {self.largest_word} = 2^{math.log2(max(self.largest_word, 1)):.3f}",
        ]

    def passed(self):
        return self.asymmetric == 0 and self.over_bound == 0


def saturation_lines(stats):
    lines = [f"saturated {name}: {hits}" for name, hits in sorted(stats.count.items())]
    return lines or ["no saturation or clamp"]


# Regressor alone, references from an ideal phase

def regressor_run(shift, hertz, updates=UPDATES, channels=8, seed=1):
    clean, artifact = channel_inputs(seed, updates, channels, hertz)
    d = gen_cases.to_samples(clean + artifact)
    regressor = model.Regressor(channels=channels, shift=shift)
    stats = model.Statistics()
    watch = Watch(shift)
    step = phase_step(hertz)
    frozen = np.zeros(channels, dtype=bool)
    tail = min(10000, updates // 10)
    error = 0.0
    start = time.time()
    for n in range(updates):
        x = model.references((n * step) & 0xFFFFFFFF)
        result = regressor.step(d[n], frozen, x, True, 6, stats)
        watch.look(regressor.P)
        if n >= updates - tail:
            error += float(np.sum((result["out"] - clean[n]) ** 2))
    residual = 10 * math.log10(error / tail / channels / np.mean(artifact[-tail:] ** 2))
    lines = [f"regressor, s = {shift}, {hertz} Hz, {updates} updates x {channels} channels, "
             f"{time.time() - start:.0f} s"]
    lines += ["  " + line for line in watch.lines() + saturation_lines(stats)]
    lines.append(f"  residual over the last {tail} updates {residual:.1f} dB of the artifact")
    no_saturation = stats.count["P"] == 0
    return watch.passed() and no_saturation, lines


# Whole chip with the PLL

def chip_run(hertz, shift, frames=UPDATES, stop=None, seed=2, lock_min=None):
    config = settings(hertz, lock_min, [(model.ADDRESS_RLS_SHIFT, shift)])
    rng = np.random.default_rng(seed)
    phase = np.arange(frames, dtype=np.float64) * config["STIM_FREQ"] / 2.0 ** 32 + 1 / 6
    clean = gen_cases.eeg_noise(rng, frames)
    artifact = gen_cases.artifact(rng, phase)
    current = gen_cases.current_wave(phase, rng=rng)
    if stop is not None:
        current[stop:] = current_noise(rng, gen_cases.CURRENT_NOISE, frames - stop)
        artifact[stop:] = 0
    samples = gen_cases.to_samples(clean + artifact)

    chip = model.Chip(config)
    watch = Watch(config["RLS_SHIFT"])
    active_frames = 0
    last_active = None
    moved = 0
    changed = 0
    largest_change = 0
    start = time.time()
    for m in range(frames):
        before = chip.regressor.P.copy() if stop is not None and m >= stop + model.DELAY else None
        result = chip.step(samples[m], int(current[m]), 0)
        watch.look(chip.regressor.P)
        if result["active"][0]:
            active_frames += 1
            last_active = m
        if before is not None:
            moved += not np.array_equal(before, chip.regressor.P)
        if stop is not None and m >= stop + model.DELAY:
            difference = int(np.abs(result["out"] - result["d"]).max())
            changed += difference > 0
            largest_change = max(largest_change, difference)

    label = (f"chip, {hertz} Hz current with {gen_cases.CURRENT_NOISE} LSB noise, s = {config['RLS_SHIFT']}, "
             f"LOCK_MIN {config['LOCK_MIN']}, {frames} frames")
    if stop is not None:
        label += f", noise alone from frame {stop}"
    lines = [f"{label}, {time.time() - start:.0f} s",
             f"  first locked {chip.first_locked}, first active {chip.first_active}, "
             f"active in {active_frames} frames, last active {last_active}"]
    lines += ["  " + line for line in watch.lines() + saturation_lines(chip.stats)]
    passed = watch.passed() and chip.stats.count["P"] == 0
    if stop is not None:
        lines.append(f"  samples from the stop on: P changed in {moved} frames, {changed} output frames differ from "
                     f"the blanked input, by up to {largest_change} LSB")
        passed &= changed == 0 and last_active is not None and last_active < stop + model.DELAY
    return passed, lines


# Reference generator alone

def sine_current(step, frames, start_turns, rng=None, noise=0, amplitude=gen_cases.CURRENT_AMPLITUDE):
    phase = np.arange(frames, dtype=np.float64) * step / 2.0 ** 32 + start_turns
    current = np.round(amplitude * np.sin(2 * math.pi * phase)).astype(np.int64)
    if noise:
        current += current_noise(rng, noise, frames)
    return current


def lock_sweep(gain=None, hertz=10, frames=20000):
    writes = [(model.ADDRESS_STIM_FREQ, phase_step(hertz))]
    if gain is not None:
        writes.append((model.ADDRESS_PLL_GAIN, gain))
    config = model.configuration(writes)
    step = config["STIM_FREQ"]
    name = "reset gains" if gain is None else f"PLL_GAIN 0x{gain:04X}"
    lines = [f"refgen, {hertz} Hz current at eight start phases, {name} (KP {config['KP']}, KI {config['KI']}), "
             f"{frames} frames"]
    passed = True
    for degrees in range(0, 360, 45):
        refgen = model.Refgen()
        first = None
        unlocked = 0
        worst = 0
        for n, current in enumerate(sine_current(step, frames, degrees / 360)):
            theta = refgen.theta
            refgen.step(int(current), config)
            if first is None and refgen.locked:
                first = n
            if first is not None:
                unlocked += not refgen.locked
                worst = max(worst, abs(((refgen.theta - theta) & 0xFFFFFFFF) - step))
        passed &= first is not None and first <= 16 and unlocked == 0
        lines.append(f"  start {degrees:3d} degrees: locked at frame {first}, unlocked afterwards in {unlocked} frames, "
                     f"largest phase step error {100 * worst / step:.2f}%, integ at the end {refgen.integ}")
    return passed, lines


def stop_trial(config, stop, frames, degrees, rng=None, noise=0):
    # The current is at the given phase in the frame of the stop, and only noise follows.
    step = config["STIM_FREQ"]
    current = sine_current(step, frames, degrees / 360 - stop * step / 2 ** 32, rng, noise)
    if noise:
        current[stop:] = current_noise(rng, noise, frames - stop)
    else:
        current[stop:] = 0
    refgen = model.Refgen()
    unlocked = relocked = None
    relocks = 0
    for n in range(frames):
        was = refgen.locked
        if n == stop and not was:
            # not locked at the stop: no loss to time
            return None, None, 0, refgen
        refgen.step(int(current[n]), config)
        if n >= stop and unlocked is None and not refgen.locked:
            unlocked = n
        if unlocked is not None and refgen.locked and not was:
            relocks += 1
            if relocked is None:
                relocked = n
    return unlocked, relocked, relocks, refgen


def stop_sweep(hertz=10, noise=0, lock_min=None, stop=400, frames=3400, seed=5):
    config = settings(hertz, lock_min)
    rng = np.random.default_rng(seed)
    current = f"{noise} LSB noise" if noise else "no noise"
    lines = [f"refgen, {hertz} Hz current with {current} stopped at frame {stop} at twelve phases, "
             f"LOCK_MIN {config['LOCK_MIN']}, {frames} frames"]
    passed = True
    slowest = 0
    for degrees in range(0, 360, 30):
        unlocked, relocked, relocks, refgen = stop_trial(config, stop, frames, degrees, rng, noise)
        if unlocked is None and not refgen.locked:
            passed = False
            lines.append(f"  stop at {degrees:3d} degrees: not locked when the current stopped")
            continue
        amplitude = (abs(refgen.pa) + abs(refgen.pb)) >> 8
        passed &= unlocked is not None and unlocked <= stop + 4 and relocked is None
        slowest = max(slowest, frames if unlocked is None else unlocked - stop)
        lines.append(f"  stop at {degrees:3d} degrees: unlocked at frame {unlocked}, relocked {relocks} times "
                     f"(first at frame {relocked}), fit amplitude at the end {amplitude} LSB")
    lines.append(f"  slowest loss {slowest} frames after the stop, look-ahead {model.DELAY} frames")
    return passed, lines


def zero_current(hertz=10, noise=100, lock_min=None, frames=1000000, seed=7):
    config = settings(hertz, lock_min)
    rng = np.random.default_rng(seed)
    current = current_noise(rng, noise, frames)
    refgen = model.Refgen()
    locked = 0
    first = None
    longest = 0
    for n in range(frames):
        refgen.step(int(current[n]), config)
        longest = max(longest, refgen.good_count)
        locked += refgen.locked
        if first is None and refgen.locked:
            first = n
    lines = [f"refgen, no stimulation, {noise} LSB noise, {hertz} Hz STIM_FREQ, LOCK_MIN {config['LOCK_MIN']}, "
             f"{frames} frames",
             f"  locked in {locked} frames (first at frame {first}), longest run of good frames {longest} of the 16 "
             f"that lock"]
    return locked == 0, lines


def noise_after_stop(hertz=1, levels=(10, 20, 25, 30, 40, 50, 60, 80, 100, 150), lock_min=None, stop=400,
                     frames=3400, seeds=4):
    # A report: how often lock outlasts the look-ahead after a stop, against the noise on the current.
    config = settings(hertz, lock_min)
    omega = 2 * math.pi * config["STIM_FREQ"] / 2 ** 32
    guide = 0.7 * config["LOCK_MIN"] * math.sin(omega)
    rule = config["LOCK_MIN"] * math.sin(omega) / 3.5
    trials = 12 * seeds
    lines = [f"refgen, {hertz} Hz current stopped at frame {stop}, uniform noise, LOCK_MIN {config['LOCK_MIN']}, "
             f"{trials} stops per level, {frames - stop} frames after each",
             f"  0.7 LOCK_MIN sin(w) = {guide:.1f} LSB rms, 0.29 LOCK_MIN sin(w) = {rule:.1f} LSB rms"]
    for level in levels:
        rms = gen_cases.uniform_rms(level)
        delays = []
        never = 0
        relocks = 0
        unlocked_at_stop = 0
        for seed in range(seeds):
            rng = np.random.default_rng(100 + seed)
            for degrees in range(0, 360, 30):
                unlocked, _, count, refgen = stop_trial(config, stop, frames, degrees, rng, level)
                relocks += count
                if unlocked is None and not refgen.locked:
                    unlocked_at_stop += 1
                elif unlocked is None:
                    never += 1
                else:
                    delays.append(unlocked - stop)
        past_rule = never + sum(delay > 4 for delay in delays)
        past_look_ahead = never + sum(delay > model.DELAY for delay in delays)
        lines.append(f"  +-{level} LSB ({rms:.1f} rms): lock kept past 4 frames after {past_rule} of {trials} stops, "
                     f"past 8 frames after {past_look_ahead}, never lost in {never}, slowest loss {max(delays, default=None)} "
                     f"frames, {relocks} relocks, not locked at {unlocked_at_stop} stops")
    return None, lines


# One LOCK_MIN for the whole band

RESET_LOCK_MIN = model.DEFAULTS["LOCK_MIN"]
SMALL_CURRENTS = (1 << 17, 1 << 18, 1 << 19, 1 << 21)


def band_trial(config, amplitude, degrees, rng, stop, frames):
    noise = gen_cases.CURRENT_NOISE
    current = sine_current(config["STIM_FREQ"], frames, degrees / 360, rng, noise, amplitude)
    current[stop:] = current_noise(rng, noise, frames - stop)
    refgen = model.Refgen()
    first = unlocked = None
    dropped = relocks = 0
    locked_at_stop = False
    for n in range(frames):
        was = refgen.locked
        if n == stop:
            locked_at_stop = bool(was)
        refgen.step(int(current[n]), config)
        if first is None and refgen.locked:
            first = n
        if n < stop:
            dropped += was and not refgen.locked
        elif locked_at_stop and unlocked is None and not refgen.locked:
            unlocked = n
        elif unlocked is not None and refgen.locked and not was:
            relocks += 1
    return first, dropped, locked_at_stop, unlocked, relocks


def band_sweep(lock_min, hertz, claims, amplitudes=SMALL_CURRENTS, stop=2000, frames=5000, seed=11):
    # A claim of None: never locks. A frame: locks by then at every phase, holds to the stop,
    # loses lock within four frames and never relocks. Other amplitudes are only reported.
    config = settings(hertz, lock_min)
    lines = [f"refgen, {hertz} Hz currents with {gen_cases.CURRENT_NOISE} LSB noise at twelve start phases, "
             f"stopped at frame {stop}, LOCK_MIN {config['LOCK_MIN']}, {frames} frames"]
    passed = set(claims) <= set(amplitudes)
    for amplitude in amplitudes:
        rng = np.random.default_rng(seed)
        trials = [band_trial(config, amplitude, degrees, rng, stop, frames) for degrees in range(0, 360, 30)]
        firsts = [first for first, *_ in trials if first is not None]
        losses = [unlocked - stop for _, _, _, unlocked, _ in trials if unlocked is not None]
        held = sum(at_stop for _, _, at_stop, _, _ in trials)
        kept = sum(at_stop and unlocked is None for _, _, at_stop, unlocked, _ in trials)
        dropped = sum(trial[1] for trial in trials)
        relocks = sum(trial[4] for trial in trials)

        line = f"  2^{amplitude.bit_length() - 1} LSB: locked at {len(firsts)} of 12 phases"
        if firsts:
            line += (f", first at frame {min(firsts)} to {max(firsts)}, lost before the stop {dropped} times, "
                     f"locked at the stop at {held}, lost {min(losses, default=None)} to "
                     f"{max(losses, default=None)} frames after it, kept to the end at {kept}, {relocks} relocks")

        if amplitude not in claims:
            line += " (no claim)"
        elif claims[amplitude] is None:
            line += " (claim: never locks)"
            passed &= not firsts
        else:
            line += f" (claim: locks by frame {claims[amplitude]}, loses lock within 4 frames)"
            passed &= (len(firsts) == 12 and max(firsts) <= claims[amplitude] and dropped == 0 and held == 12
                       and len(losses) == 12 and max(losses) <= 4 and relocks == 0)
        lines.append(line)
    return (passed if claims else None), lines


def wrong_claim(job):
    # Lock comes at frame 15 or 16 here, so a claim of frame 14 must fail.
    function, arguments = job
    if function is band_sweep and arguments[:2] == (RESET_LOCK_MIN, 10):
        lock_min, hertz, claims = arguments
        return function, (lock_min, hertz, {**claims, 1 << 21: 14})
    return job


# What the rules prevent

def small_shift_run(frames=2000, hertz=10, channels=8, seed=3):
    shift = 4
    clean, artifact = channel_inputs(seed, frames, channels, hertz)
    d = gen_cases.to_samples(clean + artifact)
    step = phase_step(hertz)
    marks = (100, 250, 500, 1000, 2000)
    lines = [f"s = 4 at {hertz} Hz, {channels} channels (not a legal setting)"]
    passed = True

    for ceiling in (False, True):
        regressor = model.Regressor(channels=channels, shift=shift, ceiling=ceiling)
        stats = model.Statistics()
        first_saturated = None
        row = []
        for n in range(frames):
            x = model.references((n * step) & 0xFFFFFFFF)
            regressor.step(d[n], np.zeros(channels, dtype=bool), x, True, 6, stats)
            if first_saturated is None and stats.count["P"]:
                first_saturated = n
            if n + 1 in marks:
                row.append(f"{n + 1}: 2^{math.log2(int(np.abs(regressor.P).max())):.1f}")
        name = "with the ceiling" if ceiling else "without the ceiling"
        lines.append(f"  fixed point {name}: largest |P| by frame {', '.join(row)}; "
                     f"first saturated write at update {first_saturated}")
        lines += ["    " + line for line in saturation_lines(stats)]
        if ceiling:
            passed = stats.count["P"] == 0

    # Exact arithmetic without any bound, in real units (P word = P * 2^(24+s)).
    forget = 1 / (1 + 2.0 ** -shift)
    P = np.eye(model.REFERENCES) * model.P0 * 2.0 ** -(24 + shift)
    row = []
    for n in range(frames):
        x = np.array(model.references((n * step) & 0xFFFFFFFF), dtype=np.float64) / 2 ** 17
        u = P @ x
        P = (P - np.outer(u, u) / (forget + x @ u)) / forget
        P = (P + P.T) / 2
        if n + 1 in marks:
            largest = np.abs(P).max()
            row.append(f"{n + 1}: {largest:.2e} (2^{math.log2(largest) + 24 + shift:.1f} words)")
    lines.append(f"  floating point, no bound, real units: largest |P| by frame {', '.join(row)}")
    return passed, lines


def still_references(frames=12000, shift=12):
    # Active channels whose references stop rotating, as with the PLL held locked.
    x = model.references(0x12345678)
    lines = [f"still references, s = {shift}, {frames} updates"]
    passed = True
    for ceiling in (False, True):
        regressor = model.Regressor(channels=1, shift=shift, ceiling=ceiling)
        stats = model.Statistics()
        growth = []
        largest = 0
        first_saturated = None
        for n in range(frames):
            regressor.step([1000], [False], x, True, 6, stats)
            largest = max(largest, int(np.diagonal(regressor.P[0]).max()))
            if first_saturated is None and stats.count["P"]:
                first_saturated = n
            if (n + 1) % 2839 == 0:
                growth.append(int(np.diagonal(regressor.P[0]).max()))
        name = "with the ceiling" if ceiling else "without the ceiling"
        ratios = ", ".join(f"{value / model.P0:.2f}" for value in growth)
        lines.append(f"  {name}: largest diagonal / P0 every 2,839 updates: {ratios}; "
                     f"first saturated write at update {first_saturated}")
        lines += ["    " + line for line in saturation_lines(stats)]
        if ceiling:
            passed = stats.count["P"] == 0 and largest <= model.CEIL + (model.CEIL >> shift)
    return passed, lines


# DR-7

def accumulator_vectors():
    lines = ["DR-7, pass-1 accumulator with full-scale words"]
    passed = True
    cosine_x = [0, 131071] * 8
    cases = [
        ("P = (2^31-1) I, cosine references 131071, sine 0", np.diag([(1 << 31) - 1] * 16), cosine_x),
        ("every P word 2^31-1, every x 131071", np.full((16, 16), (1 << 31) - 1), [131071] * 16),
        ("every P word -2^31, every x -131071", np.full((16, 16), -(1 << 31)), [-131071] * 16),
    ]
    for name, P, x in cases:
        regressor = model.Regressor(channels=1, shift=8)
        regressor.P[0] = P
        result = regressor.step([100000], [False], x, True, 6)
        exact = [sum(int(P[i][j]) * x[j] for j in range(16)) for i in range(16)]
        partial = max(abs(sum(int(P[i][j]) * x[j] for j in range(k + 1))) for i in range(16) for k in range(16))
        wrapped = [((value + (1 << 47)) % (1 << 48)) - (1 << 47) for value in exact]
        fits = partial < (1 << 53)
        passed &= fits
        lines.append(f"  {name}:")
        lines.append(f"    u[1] = {exact[1]}, largest partial sum 2^{math.log2(partial):.3f}, "
                     f"fits 54 bits: {fits}, a 48-bit register would hold u[1] = {wrapped[1]}")
        u32 = model.sat(model.rnd(exact[1], 17), 32)
        lines.append(f"    u32[1] = {u32}, g = {int(result['g'][0])}, gamma = {int(result['gamma'][0])}, "
                     f"r = {int(result['r'][0])}, v[1] = {int(result['v'][0][1])}, k[1] = {int(result['k'][0][1])}, "
                     f"P[1][1] after = {int(regressor.P[0, 1, 1])}, P[1][3] after = {int(regressor.P[0, 1, 3])}")
    return passed, lines


# Workload over a longer time

def workload_run(frames, writes, label, ideal=False):
    case = gen_cases.workload(frames=frames, writes=writes)
    config = model.configuration(writes)
    start = time.time()
    if ideal:
        # Lock and active come from refgen as on the chip, the references from the exact phase.
        refgen = model.Refgen()
        regressor = model.Regressor(shift=config["RLS_SHIFT"])
        expected = np.zeros((frames, model.CHANNELS), dtype=np.int64)
        blanking = model.Blanking()
        for m in range(frames):
            d, frozen = blanking.step(m, case["samples"][m], case["flag_word"][m] & 1)
            refgen.step(int(case["current"][m]), config)
            _, active = refgen.oldest()
            theta = round(((m - model.DELAY) * config["STIM_FREQ"] / 2 ** 32 + 1 / 6) * 2 ** 32) & 0xFFFFFFFF
            result = regressor.step(d, frozen, model.references(theta), active, config["NOTCH_MU"])
            if m + model.OUTPUT_DELAY < frames:
                expected[m + model.OUTPUT_DELAY] = result["out"]
    else:
        expected, chip = model.run(config, case["samples"], case["current"], case["flag_word"])
    lines = [f"workload, {label}, {frames} frames, {time.time() - start:.0f} s"]
    if not ideal:
        integ = chip.refgen.integ
        lines.append(f"  refgen integ at the end {integ}, {100 * integ / config['STIM_FREQ']:.3f}% of STIM_FREQ")
    for first, last in ((25, 160), (160, 1600), (1600, 4000), (4000, 8000), (8000, 16000), (16000, 32000)):
        if last <= frames:
            samples = slice(first - 10, last - 10)
            residual = expected[first:last] - case["clean"][samples]
            ratio = 10 * math.log10(np.mean(residual.astype(np.float64) ** 2) / np.mean(case["artifact"][samples] ** 2))
            lines.append(f"  output frames {first} to {last - 1}: residual {ratio:.1f} dB of the artifact")
    return None, lines


# The stronger gains of PLL_GAIN 0x180C are kept beside the reset gains
# because they show the frequency pull that made the reset gains weak.
JOBS = {
    "refgen": [
        (lock_sweep, ()),
        (lock_sweep, (0x180C,)),
        (stop_sweep, ()),
        (stop_sweep, (1, gen_cases.CURRENT_NOISE)),
        (stop_sweep, (10, gen_cases.CURRENT_NOISE)),
        (stop_sweep, (100, gen_cases.CURRENT_NOISE)),
        (stop_sweep, (1, gen_cases.CURRENT_NOISE, RULE_LOCK_MIN)),
        (zero_current, (10, 100)),
        (zero_current, (10, 300)),
        (zero_current, (1, 100)),
        (zero_current, (1, 100, RULE_LOCK_MIN)),
        (noise_after_stop, ()),
        (noise_after_stop, (1, (40, 60, 80, 100, 120, 150, 200), RULE_LOCK_MIN)),
    ],
    # Amplitudes within 1.4% of LOCK_MIN are left unclaimed, because there the noise decides.
    "band": [
        (band_sweep, (RULE_LOCK_MIN, 1, {1 << 17: None, 1 << 18: None, 1 << 21: 16})),
        (band_sweep, (RULE_LOCK_MIN, 10, {1 << 17: None, 1 << 18: None, 1 << 21: 16})),
        (band_sweep, (RULE_LOCK_MIN, 100, {1 << 17: None, 1 << 18: None, 1 << 21: 16})),
        (band_sweep, (RESET_LOCK_MIN, 1, {})),
        (band_sweep, (RESET_LOCK_MIN, 10, {1 << 18: 16, 1 << 19: 16, 1 << 21: 16})),
        (band_sweep, (RESET_LOCK_MIN, 100, {1 << 18: 16, 1 << 19: 16, 1 << 21: 16})),
    ],
    "regressor": [
        (regressor_run, (8, 1)),
        (regressor_run, (8, 10)),
        (regressor_run, (8, 100)),
        (regressor_run, (12, 10)),
        (regressor_run, (14, 10)),
    ],
    "chip": [
        (chip_run, (1, 8)),
        (chip_run, (100, 8)),
        (chip_run, (10, 8, UPDATES + 2000, 2000)),
        (chip_run, (1, 12, 20000, 16000)),
        (chip_run, (1, 12, 20000, 16000, 2, RULE_LOCK_MIN)),
    ],
    "bounds": [
        (small_shift_run, ()),
        (still_references, ()),
        (accumulator_vectors, ()),
    ],
    "workload": [
        (workload_run, (32000, [], "default registers")),
        (workload_run, (32000, [(model.ADDRESS_PLL_GAIN, 0x180C)], "PLL_GAIN 0x180C (KP 12, KI 24)")),
        (workload_run, (32000, [], "ideal references", True)),
    ],
}


def run_job(job):
    function, arguments = job
    return function(*arguments)


def main():
    parser = argparse.ArgumentParser(description="Long model checks, run outside CI.")
    parser.add_argument("groups", nargs="*", default=list(JOBS), help=f"groups to run: {', '.join(JOBS)}")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes (default 4)")
    parser.add_argument("--wrong", action="store_true",
                        help="claim lock by frame 14 for the 10 Hz current of 2^21 at the reset LOCK_MIN")
    args = parser.parse_args()

    jobs = [job for group in args.groups for job in JOBS[group]]
    if args.wrong:
        jobs = [wrong_claim(job) for job in jobs]
    start = time.time()
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(run_job, jobs, chunksize=1)
    failed = reports = 0
    for passed, lines in results:
        if passed is None:
            print("INFO " + lines[0])
            reports += 1
        else:
            print(("PASS " if passed else "FAIL ") + lines[0])
            failed += not passed
        for line in lines[1:]:
            print(line)
    checks = len(results) - reports
    print(f"{checks - failed} passed, {failed} failed, {reports} reports only, {time.time() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Write the bench cases in tests/cases/ from fixed seeds and the model."""

import argparse
import math
import pathlib
import sys

import numpy as np

import hoylake_model as model

CASES_FOLDER = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
FRAME_RATE = 16000
CURRENT_AMPLITUDE = 1 << 21
FLAG = 1


def stimulation_phase(frames, step, start_turns):
    """Phase in turns of a current that advances exactly one STIM_FREQ step a frame."""
    return (np.arange(frames, dtype=np.float64) * step) / 2.0 ** 32 + start_turns


def eeg_noise(rng, frames, channels=model.CHANNELS):
    # Low-pass filtered noise of a few thousand LSB plus a small white floor.
    rms = rng.uniform(2000, 4000, channels)
    white = rng.normal(0.0, 1.0, (frames + 200, channels))
    smooth = np.zeros_like(white)
    for n in range(1, len(white)):
        smooth[n] = 0.97 * smooth[n - 1] + white[n]
    smooth = smooth[200:]
    smooth *= rms / smooth.std(axis=0)
    return smooth + rng.normal(0.0, 150.0, (frames, channels))


def artifact(rng, phase, channels=model.CHANNELS):
    fundamental = rng.uniform(150000, 600000, channels)
    total = np.zeros((len(phase), channels))
    for harmonic in range(1, 9):
        if harmonic == 1:
            gain = fundamental
        else:
            gain = fundamental * rng.uniform(0.05, 0.6, channels) / math.sqrt(harmonic - 1)
        offset = rng.uniform(0.0, 2 * math.pi, channels)
        total += gain * np.sin(2 * math.pi * harmonic * phase[:, None] + offset)
    return total


CURRENT_NOISE = 100


def uniform_rms(level):
    return math.sqrt(level * (level + 1) / 3)


def rule_lock_min(step, noise=CURRENT_NOISE):
    """Least LOCK_MIN that loses lock within four frames of a stop, 3.5 sigma / sin(w)."""
    return round(3.5 * uniform_rms(noise) / math.sin(2 * math.pi * step / 2 ** 32))


def current_wave(phase, amplitude=CURRENT_AMPLITUDE, rng=None):
    wave = np.round(amplitude * np.sin(2 * math.pi * phase)).astype(np.int64)
    if rng is not None:
        wave += rng.integers(-CURRENT_NOISE, CURRENT_NOISE + 1, len(wave))
    return wave


def to_samples(values):
    return np.clip(np.round(values), -(1 << 23) + 1, (1 << 23) - 2).astype(np.int64)


def residual_report(name, expected, clean, artifact_part, first, last):
    """Residual artifact power against input artifact power, over output frames first..last-1."""
    samples = slice(first - 10, last - 10)
    residual = expected[first:last] - clean[samples]
    artifact_power = np.mean(artifact_part[samples] ** 2)
    residual_power = np.mean(residual.astype(np.float64) ** 2)
    ratio = 10 * math.log10(residual_power / artifact_power)
    print(f"{name}: samples {first - 10}..{last - 11}: artifact rms {math.sqrt(artifact_power):.0f}, "
          f"residual rms {math.sqrt(residual_power):.0f}, {ratio:.1f} dB")
    return ratio


# Cases

def workload(frames=160, seed=11, writes=(), start_turns=1 / 6):
    rng = np.random.default_rng(seed)
    config = model.configuration(writes)
    phase = stimulation_phase(frames, config["STIM_FREQ"], start_turns)
    clean = eeg_noise(rng, frames)
    artifact_part = artifact(rng, phase)
    samples = to_samples(clean + artifact_part)
    flag_word = np.zeros(frames, dtype=np.int64)

    # short stimulator flags and saturated samples, all bridged
    flag_word[[95, 96, 97]] = FLAG
    flag_word[110] = FLAG | 0x10
    for channel, first, length, code in ((3, 70, 2, 0), (17, 80, 5, 1), (29, 100, 1, 0), (8, 60, 8, 1)):
        samples[first:first + length, channel] = model.FULL_SCALE[code]

    return {
        "writes": list(writes),
        "samples": samples,
        "current": current_wave(phase, rng=rng),
        "flag_word": flag_word,
        "clean": clean,
        "artifact": artifact_part,
    }


def blanking():
    frames = 60
    rng = np.random.default_rng(23)
    samples = rng.integers(-3000000, 3000000, (frames, model.CHANNELS))
    flag_word = np.zeros(frames, dtype=np.int64)
    high, low = model.FULL_SCALE

    # start-up gap on every channel, never bridged because run starts at 9
    flag_word[[0, 1, 2]] = FLAG
    samples[0:6, 1] = high

    # gaps of 1 to 9 samples on channels 2 to 10, from frame 20
    for gap in range(1, 10):
        channel = gap + 1
        samples[20:20 + gap, channel] = high if gap % 2 else low

    # gap of 8 between the extreme good codes, both ways
    samples[29, 11] = -(1 << 23) + 1
    samples[30:38, 11] = low
    samples[38, 11] = (1 << 23) - 2
    samples[29, 12] = (1 << 23) - 2
    samples[30:38, 12] = high
    samples[38, 12] = -(1 << 23) + 1

    # two gaps with one good sample between them
    samples[[24, 25, 27, 28, 29], 13] = high

    # a gap of 7 that runs into the flagged frames
    samples[36:40, 14] = low
    flag_word[[40, 41, 42]] = FLAG

    # a channel gap joined to the flagged frames into one of exactly 8
    samples[35:40, 15] = high

    # flag words with bit 0 clear are ignored
    flag_word[45] = 0xFFFFFE
    flag_word[46] = 0x800001

    # a long gap of 20 samples
    samples[15:35, 16] = low

    return {
        "writes": [],
        "samples": samples.astype(np.int64),
        "current": np.zeros(frames, dtype=np.int64),
        "flag_word": flag_word,
    }


def stimstop(frames=170, stop=80, seed=31, writes=()):
    rng = np.random.default_rng(seed)
    config = model.configuration(writes)
    phase = stimulation_phase(frames, config["STIM_FREQ"], 1 / 6)
    clean = eeg_noise(rng, frames)
    artifact_part = artifact(rng, phase)
    artifact_part[stop:] = 0
    current = current_wave(phase, rng=rng)
    current[stop:] = rng.integers(-CURRENT_NOISE, CURRENT_NOISE + 1, frames - stop)
    return {
        "writes": list(writes),
        "samples": to_samples(clean + artifact_part),
        "current": current,
        "flag_word": np.zeros(frames, dtype=np.int64),
        "clean": clean,
        "artifact": artifact_part,
    }


def low_writes(lock_min=None):
    step = round(2 ** 32 / FRAME_RATE)
    if lock_min is None:
        lock_min = rule_lock_min(step)
    return [(model.ADDRESS_STIM_FREQ, step), (model.ADDRESS_LOCK_MIN, lock_min)]


def accfull(frames=440, seed=41):
    # A positive direct current with STIM_FREQ = 0 and both loop gains at 31
    # holds theta at 0, so every cosine reference is 131071 and every sine 0.
    writes = [(model.ADDRESS_STIM_FREQ, 0), (model.ADDRESS_PLL_GAIN, 0x1F1F), (model.ADDRESS_RLS_SHIFT, 8)]
    rng = np.random.default_rng(seed)
    clean = eeg_noise(rng, frames)
    offset = rng.uniform(-400000, 400000, model.CHANNELS)
    return {
        "writes": writes,
        "samples": to_samples(clean + offset),
        "current": np.full(frames, CURRENT_AMPLITUDE, dtype=np.int64),
        "flag_word": np.zeros(frames, dtype=np.int64),
        "clean": clean,
        "artifact": np.broadcast_to(offset, clean.shape),
    }


CASES = {
    "workload": (
        workload,
        "all 32 channels, EEG-like noise plus a 10 Hz artifact with harmonics 2 to 8, "
        "a 10 Hz stimulation current, a few flagged frames and saturated samples, default registers",
    ),
    "blanking": (
        blanking,
        "no stimulation; gaps of 1 to 9 samples, a start-up gap, both full-scale codes, "
        "flagged frames and flag words with bit 0 clear",
    ),
    "stimstop": (
        stimstop,
        "10 Hz stimulation and artifact that stop at input frame 80, after which every sample "
        "should leave unchanged",
    ),
    "stimstop1hz": (
        lambda: stimstop(seed=61, writes=low_writes()),
        f"as stimstop at 1 Hz, with STIM_FREQ written to {low_writes()[0][1]} and LOCK_MIN to "
        f"{low_writes()[1][1]}, which is 3.5 times the current's noise of 58 LSB rms over sin(w)",
    ),
    "accfull": (
        accfull,
        "STIM_FREQ 0, KP and KI 31, RLS_SHIFT 8 and a direct current, so all cosine references "
        "stay at 131071 and the covariance diagonals climb to the ceiling",
    ),
    "shift8": (
        lambda: workload(frames=120, seed=53, writes=[(model.ADDRESS_RLS_SHIFT, 8)]),
        "as workload with other seeds and 120 frames, with RLS_SHIFT written to 8",
    ),
}


def check_workload(name, case, expected, chip, frames_log, notes):
    frames = len(case["current"])
    if chip.first_active is None:
        return [f"{name}: the channels never became active"]
    start = chip.first_active + model.OUTPUT_DELAY
    residual_report(f"  {name}, every active sample", expected, case["clean"], case["artifact"], start, frames)
    ratio = residual_report(f"  {name}, last 40 output frames", expected, case["clean"], case["artifact"],
                            frames - 40, frames)
    return [] if ratio < 0 else [f"{name}: the residual is not below the input artifact"]


def check_stimstop(name, case, expected, chip, frames_log, notes, stop=80):
    locked = [entry["locked"] for entry in frames_log]
    unlocked = next((m for m in range(stop, len(locked)) if not locked[m]), None)
    if unlocked is None:
        return [f"{name}: the loop never unlocks after the stop at frame {stop}"]
    relocked = next((m for m in range(unlocked, len(locked)) if locked[m]), None)
    print(f"  {name}: stimulation stops at frame {stop}, unlocked at frame {unlocked}, relocked at frame {relocked}")
    notes.append(f"the loop unlocks at frame {unlocked}" +
                 (f" and relocks on the zero current at frame {relocked}" if relocked is not None else ""))

    # Every sample from the stop on must leave as it came in.
    problems = []
    for m in range(stop + model.DELAY, len(frames_log)):
        entry = frames_log[m]
        if entry["active"] or not np.array_equal(entry["out"], entry["d"]):
            false_artifact = int(np.abs(entry["out"] - entry["d"]).max())
            worst = max(int(np.abs(later["out"] - later["d"]).max()) for later in frames_log[m:])
            problems.append(f"{name}: channels active again from frame {m} (sample {m - model.DELAY}) on zero "
                            f"current, first difference {false_artifact} LSB, largest {worst} LSB")
            notes.append(f"the channels subtract again from frame {m}")
            break
    return problems


def check_accfull(name, case, expected, chip, frames_log, notes):
    problems = []
    active = [entry for entry in frames_log if entry["active"]]
    if not active:
        return [f"{name}: the channels never became active"]
    for entry in active:
        if entry["x"][1::2] != [131071] * 8 or entry["x"][0::2] != [0] * 8:
            problems.append(f"{name}: references not at full scale while active")
            break
    reached = [m for m, entry in enumerate(frames_log) if np.diagonal(entry["P"], axis1=1, axis2=2).max() >= model.CEIL]
    if reached:
        print(f"  {name}: first diagonal at or above CEIL after frame {reached[0]}")
    else:
        problems.append(f"{name}: no diagonal reached CEIL")
    largest = chip.stats.peak["accumulator"]
    print(f"  {name}: largest pass-1 partial sum {largest} = 2^{math.log2(largest):.2f}, "
          f"48-bit limit 2^47, 54-bit limit 2^53")
    return problems


def check_blanking(name, case, expected, chip, frames_log, notes):
    if any(entry["active"] for entry in frames_log):
        return [f"{name}: a channel became active"]
    mismatch = [m for m, entry in enumerate(frames_log) if not np.array_equal(entry["out"], entry["d"])]
    return [f"{name}: output differs from the blanked input at frame {mismatch[0]}"] if mismatch else []


CHECKS = {
    "workload": check_workload,
    "shift8": check_workload,
    "stimstop": check_stimstop,
    "stimstop1hz": check_stimstop,
    "accfull": check_accfull,
    "blanking": check_blanking,
}


def generate(name, dry_run=False):
    build, description = CASES[name]
    case = build()
    config = model.configuration(case["writes"])
    frames_log = []

    def keep(m, result, chip):
        x, _ = chip.refgen.oldest()
        frames_log.append({
            "active": bool(result["active"][0]), "locked": chip.refgen.locked, "x": x,
            "d": result["d"].copy(), "out": result["out"].copy(), "y": result["y"].copy(),
            "P": chip.regressor.P.copy(), "w": chip.regressor.w.copy(),
        })

    expected, chip = model.run(config, case["samples"], case["current"], case["flag_word"], keep)
    frames = len(case["current"])
    print(f"{name}: {frames} frames, first locked {chip.first_locked}, first active {chip.first_active}")
    for key, hits in sorted(chip.stats.count.items()):
        print(f"  saturated {key}: {hits}")
    for key, value in sorted(chip.stats.peak.items()):
        print(f"  largest |{key}|: {value}")

    notes = []
    problems = CHECKS[name](name, case, expected, chip, frames_log, notes)
    description = "; ".join([description] + notes)
    for problem in problems:
        print(f"  FAIL {problem}")
    if not dry_run:
        model.write_case(CASES_FOLDER / name, description, case["writes"], case["samples"],
                         case["current"], case["flag_word"], expected)
    return not problems


def main():
    parser = argparse.ArgumentParser(description="Generate the bench cases.")
    parser.add_argument("names", nargs="*", default=list(CASES), help="cases to write (default: all)")
    parser.add_argument("--dry-run", action="store_true", help="run the model and print, write nothing")
    args = parser.parse_args()
    results = [generate(name, args.dry_run) for name in args.names]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())

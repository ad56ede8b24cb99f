#!/usr/bin/env python3
"""Periphery unit bench: write a case for front_tb.sv, and check its log against the model.

    front_case.py make build/front/case1 --seed 1
    (simulate tb/unit/front_files.f with +case=build/front/case1, optionally +late=M
     +late_offset=0|2, +soft_reset=M or +force_active=1)
    front_case.py check build/front/case1

    front_case.py suite build/front
    (writes every case of the suite below, each in its own folder with the plusargs of its
     run in the file plusargs)
"""

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import hoylake_model as model  # noqa: E402

CHANNELS = 32
FULL_POSITIVE = (1 << 23) - 1
FULL_NEGATIVE = -(1 << 23)


def signed(word, bits):
    word &= (1 << bits) - 1
    return word - (1 << bits) if word >> (bits - 1) else word


# Case

def make_case(frames, seed, mu, stop, amplitude, kp, ki, lock_min, offset, flip, error_scale,
              scale_from, scale, stop_phase=None):
    rng = random.Random(seed)
    config = dict(model.DEFAULTS)
    config.update(NOTCH_MU=mu, KP=kp, KI=ki, LOCK_MIN=lock_min)

    # stimulation current near the programmed frequency, with a phase reversal and a change of
    # amplitude, then off
    step = 2 * math.pi * (config["STIM_FREQ"] / 2**32 + offset / 16000)
    start = rng.uniform(0, 2 * math.pi)
    if stop_phase is not None:
        start = math.radians(stop_phase) - step * stop
    current = []
    for m in range(frames):
        noise = rng.randint(-200, 200)
        phase = start + step * m + (math.pi if m >= flip else 0.0)
        if m < stop:
            level = amplitude * (scale if m >= scale_from else 1.0)
            value = int(round(level * math.sin(phase))) + noise
            current.append(max(min(value, FULL_POSITIVE), FULL_NEGATIVE))
        elif stop_phase is None:
            current.append(noise)
        else:
            current.append(0)

    # flag word: gaps of 8, 3 and 10 frames
    flag = [0] * frames
    for first, length in ((30, 8), (45, 3), (50, 10)):
        for m in range(first, min(first + length, frames)):
            flag[m] = 1 | (rng.randint(0, 0x7FFF) << 1)
    for m in range(frames):
        if not flag[m] & 1:
            flag[m] = rng.randint(0, 0x7FFF) << 1

    # EEG with artifacts; full-scale runs of 0 to 10 frames per channel
    samples = []
    offsets = [rng.randint(-3000000, 3000000) for _ in range(CHANNELS)]
    gains = [rng.uniform(-2.0, 2.0) for _ in range(CHANNELS)]
    for m in range(frames):
        row = []
        for c in range(CHANNELS):
            value = offsets[c] + int(gains[c] * current[m]) + rng.randint(-5000, 5000)
            row.append(max(min(value, FULL_POSITIVE - 1), FULL_NEGATIVE + 1))
        samples.append(row)
    for c in range(CHANNELS):
        for first, length in ((10 + c % 6, c % 11), (62 + c % 4, (3 * c) % 10)):
            for m in range(first, min(first + length, frames)):
                samples[m][c] = FULL_POSITIVE if (m + c) % 2 else FULL_NEGATIVE

    # errors handed to the notch, some at full scale
    errors = []
    for m in range(frames):
        row = [int(rng.randint(-(1 << 21), 1 << 21) * error_scale) for _ in range(CHANNELS)]
        if m % 7 == 3:
            row[m % CHANNELS] = FULL_NEGATIVE
            row[(m + 5) % CHANNELS] = FULL_POSITIVE
        errors.append(row)
    return config, samples, current, flag, errors


def write_case(folder, frames, config, samples, current, flag, errors, init_delay, unlock_stop=0):
    folder.mkdir(parents=True, exist_ok=True)
    meta = [frames, config["STIM_FREQ"], config["KP"], config["KI"], config["LOCK_MIN"],
            config["NOTCH_MU"], init_delay, unlock_stop]
    (folder / "meta.hex").write_text("".join(f"{word:08x}\n" for word in meta))
    lines = []
    for m in range(frames):
        words = samples[m] + [current[m], flag[m]] + [0] * 6
        lines.append(" ".join(f"{word & 0xFFFFFF:06x}" for word in words))
    (folder / "stim.hex").write_text("\n".join(lines) + "\n")
    lines = [" ".join(f"{word & 0xFFFFFF:06x}" for word in row) for row in errors]
    (folder / "error.hex").write_text("\n".join(lines) + "\n")


def read_case(folder):
    meta = [int(word, 16) for word in (folder / "meta.hex").read_text().split()]
    frames = meta[0]
    config = dict(model.DEFAULTS)
    config.update(STIM_FREQ=meta[1], KP=meta[2], KI=meta[3], LOCK_MIN=meta[4], NOTCH_MU=meta[5])
    words = [signed(int(word, 16), 24) for word in (folder / "stim.hex").read_text().split()]
    samples = [words[40 * m:40 * m + 32] for m in range(frames)]
    current = [words[40 * m + 32] for m in range(frames)]
    flag = [words[40 * m + 33] & 0xFFFFFF for m in range(frames)]
    return frames, config, samples, current, flag, meta[7]


# Check

def check(folder, log_path):
    frames, config, samples, current, flag, unlock_stop = read_case(folder)
    log = {}
    for line in log_path.read_text().splitlines():
        fields = line.split()
        log.setdefault(fields[0], []).append(fields[1:])

    blanking = model.Blanking()
    refgen = model.Refgen()
    stats = model.Statistics()
    na = [0] * CHANNELS
    nb = [0] * CHANNELS
    mu = config["NOTCH_MU"]
    expected_out = {0: [0] * CHANNELS, 1: [0] * CHANNELS}
    stage = {(int(f[0]), int(f[1])): (signed(int(f[2], 16), 24), int(f[3])) for f in log.get("S", [])}
    requests = {(int(f[0]), int(f[1])): (signed(int(f[2], 16), 24), int(f[3]), int(f[4]), int(f[5]))
                for f in log.get("N", [])}
    refs = {int(f[0]): (int(f[1]), [signed(int(word, 16), 18) for word in f[2:]]) for f in log.get("R", [])}
    timing = {int(f[0]): [int(word) for word in f[1:]] for f in log.get("T", [])}
    stale = [int(f[1]) for f in log.get("W", [])]
    loop = {int(f[0]): [signed(int(word, 16), 32) for word in f[1:]] for f in log.get("P", [])}

    mismatches = []
    compared = {"staging": 0, "references": 0, "loop": 0, "host": 0, "lock": 0}
    losses = []

    def compare(kind, where, got, want):
        compared[kind] += 1
        if got != want:
            mismatches.append(f"{kind} {where}: got {got}, model {want}")

    for m in range(frames):
        d, frozen = blanking.step(m, samples[m], flag[m] & 1)
        was = refgen.locked
        refgen.step(current[m], config, stats)
        if was and not refgen.locked:
            losses.append(m)
        x, active = refgen.oldest()

        if m not in refs or m not in timing:
            mismatches.append(f"frame {m} missing from the log")
            continue
        state = [refgen.theta, refgen.pa, refgen.pb, refgen.integ]
        compare("loop", f"frame {m}", loop.get(m), [signed(value, 32) for value in state])
        got_active, got_x = refs[m]
        compare("references", f"frame {m}", (got_active, got_x), (int(active), x))
        compare("lock", f"frame {m}", (timing[m][2], timing[m][3]), (m + 1, refgen.locked))

        out = []
        for c in range(CHANNELS):
            compare("staging", f"frame {m} channel {c}", stage.get((m, c)), (int(d[c]), int(frozen[c])))
            e, request_frozen, request_active, late = requests[(m, c)]
            if request_active:
                full = e - model.rnd(na[c] * x[0] + nb[c] * x[1], 25)
                stats.saturation("notch out", full, 24)
                value = model.sat(full, 24)
            else:
                value = e
            if request_active and not request_frozen:
                for name, weight, reference in (("na", na, x[0]), ("nb", nb, x[1])):
                    full = weight[c] + model.rnd(value * reference, 9 + mu)
                    stats.saturation("notch weight", full, 32)
                    weight[c] = model.sat(full, 32)
            # A result written after the bank has moved is overwritten before it is sent, so
            # the host sees the channel's previous word once more.
            out.append(expected_out[m + 1][c] if late and stale.pop(0) else value)
        expected_out[m + 2] = out

    for fields in log.get("O", []):
        k = int(fields[0])
        if k in expected_out:
            got = [signed(int(word, 16), 24) for word in fields[1:]]
            for c in range(CHANNELS):
                compare("host", f"output frame {k} channel {c}", got[c], expected_out[k][c])

    # A current that stops at frame n must be locked up to frame n - 1, unlocked from frame n + 4
    # on, and never lock again.
    if unlock_stop:
        locked = [timing[m][3] if m in timing else None for m in range(frames)]
        compared["lock"] += 1
        if locked[unlock_stop - 1] != 1 or any(state != 0 for state in locked[unlock_stop + 4:]):
            mismatches.append(f"lock: not locked before the stop at frame {unlock_stop} "
                              f"or locked from frame {unlock_stop + 4} on")

    latency, max_blank, max_ref = (int(word) for word in log["L"][0])
    print(f"notch latency {latency} cycles, longest blanking burst {max_blank} cycles, "
          f"references ready after at most {max_ref} cycles")
    print("frames locked: " + "".join(str(timing[m][3]) for m in sorted(timing)))
    print("frames active: " + "".join(str(refs[m][0]) for m in sorted(refs)))
    print("lock lost in frames: " + (", ".join(str(m) for m in losses) or "none")
          + (f" (current stopped at frame {unlock_stop})" if unlock_stop else ""))
    print("saturated: " + ", ".join(f"{name} {count}" for name, count in sorted(stats.count.items())))
    for line in mismatches[:20]:
        print(line)
    print(", ".join(f"{count} {kind}" for kind, count in compared.items()) + " compared")
    print(f"{sum(compared.values()) - len(mismatches)} passed, {len(mismatches)} failed")
    return 1 if mismatches else 0


# Suite
# Each entry gives the options of make and the plusargs of the run. The first five share one
# case. offset_flip reverses the current at frame 60, below_lock_min drops it from 1.5 to 0.68
# times LOCK_MIN at frame 60, and stop_zero and stop_peak stop a clean current at a zero
# crossing and at a peak. The other cases keep 200 LSB of noise on the current after the stop,
# which the lock test takes for a signal, so they stay locked.
SUITE = {
    "base": ([], []),
    "base_forced": ([], ["+force_active=1"]),
    "base_late_notch": ([], ["+late=40", "+late_offset=0"]),
    "base_late_schedule": ([], ["+late=41", "+late_offset=2"]),
    "base_soft_reset": ([], ["+soft_reset=20"]),
    "offset_flip": (["--frames", "120", "--seed", "2", "--kp", "6", "--ki", "2", "--mu", "0",
                     "--init-delay", "7", "--offset", "3", "--flip", "60"], []),
    "low_lock_min": (["--frames", "90", "--seed", "3", "--kp", "8", "--ki", "16", "--lock-min", "100",
                      "--mu", "15", "--init-delay", "2113", "--scale-from", "50", "--scale", "0.3"], []),
    "zero_gain": (["--frames", "60", "--seed", "4", "--kp", "0", "--ki", "0", "--mu", "3",
                   "--init-delay", "4000", "--stop", "1000"], []),
    "offset_low_gain": (["--frames", "80", "--seed", "5", "--kp", "1", "--ki", "1", "--init-delay", "333",
                         "--offset", "-2", "--stop", "1000"], []),
    "full_scale": (["--frames", "160", "--seed", "6", "--kp", "31", "--ki", "31", "--amplitude", "8000000",
                    "--scale-from", "70", "--scale", "0.6", "--stop", "140", "--error-scale", "0.5"], []),
    "amplitude_step": (["--frames", "200", "--seed", "7", "--amplitude", "300000", "--offset", "1",
                        "--scale-from", "60", "--scale", "0.45", "--stop", "150"], []),
    "below_lock_min": (["--frames", "120", "--seed", "10", "--amplitude", "300000", "--lock-min", "200000",
                        "--scale-from", "60", "--scale", "0.45", "--stop", "1000"], []),
    "stop_zero": (["--seed", "8", "--stop", "70", "--stop-phase", "0"], []),
    "stop_peak": (["--seed", "9", "--stop", "70", "--stop-phase", "90"], []),
}


def make_folder(args):
    case = make_case(args.frames, args.seed, args.mu, args.stop, args.amplitude, args.kp, args.ki,
                     args.lock_min, args.offset, args.flip, args.error_scale,
                     args.scale_from, args.scale, args.stop_phase)
    unlock_stop = args.stop if args.stop_phase is not None else 0
    write_case(args.folder, args.frames, *case, args.init_delay, unlock_stop)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    make = sub.add_parser("make", help="write a case folder")
    make.add_argument("folder", type=pathlib.Path)
    make.add_argument("--frames", type=int, default=100)
    make.add_argument("--seed", type=int, default=1)
    make.add_argument("--mu", type=int, default=6)
    make.add_argument("--stop", type=int, default=80, help="frame where the stimulation stops")
    make.add_argument("--amplitude", type=float, default=600000.0)
    make.add_argument("--kp", type=int, default=model.DEFAULTS["KP"])
    make.add_argument("--ki", type=int, default=model.DEFAULTS["KI"])
    make.add_argument("--lock-min", type=int, default=4096)
    make.add_argument("--offset", type=float, default=0.0, help="stimulation minus programmed frequency, Hz")
    make.add_argument("--flip", type=int, default=10**6, help="frame where the current reverses")
    make.add_argument("--scale-from", type=int, default=10**6, help="frame where the amplitude changes")
    make.add_argument("--scale", type=float, default=1.0, help="amplitude from then on, relative")
    make.add_argument("--error-scale", type=float, default=1.0, help="scale of the errors sent to the notch")
    make.add_argument("--init-delay", type=int, default=100, help="cycles from front_init_done to init_done")
    make.add_argument("--stop-phase", type=float, help="phase of the current at the stop, degrees; the "
                      "current is then exactly 0 from the stop on and the check expects lock to be lost")
    verify = sub.add_parser("check", help="compare a bench log with the model")
    verify.add_argument("folder", type=pathlib.Path)
    verify.add_argument("--log", type=pathlib.Path)
    suite = sub.add_parser("suite", help="write every case of the suite")
    suite.add_argument("folder", type=pathlib.Path)
    args = parser.parse_args()

    if args.command == "make":
        make_folder(args)
        return 0
    if args.command == "suite":
        for name, (options, plusargs) in SUITE.items():
            make_folder(parser.parse_args(["make", str(args.folder / name)] + options))
            (args.folder / name / "plusargs").write_text(" ".join(plusargs) + "\n")
        return 0
    return check(args.folder, args.log or args.folder / "sim.log")


if __name__ == "__main__":
    sys.exit(main())

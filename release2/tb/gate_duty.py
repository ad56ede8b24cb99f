#!/usr/bin/env python3
"""Clock gate duty by group from the chip bench's probe lines (check LOG GROUPS), or a gate's enable tied high in an RTL copy (tie FILE INSTANCE|LINE)."""

import argparse
import re
import sys

GATE_LINE = re.compile(r"gate-duty gate (\S+) (\d+) unknown (\d+)")
CLOCK_LINE = re.compile(r"gate-duty clock (\S+) (\d+) probes (\d+)")
CLOCK_NAME = ".u_duty_clock"
PROBE_NAME = ".u_duty_probe"


class Group:
    def __init__(self, name, bound, patterns):
        self.name = name
        self.bound = bound
        self.patterns = patterns
        self.regex = re.compile("|".join(pattern_regex(item) for item in patterns))
        self.gates = []
        self.pulses = 0


# A star stands for any part of one name, so it never crosses a dot.
def pattern_regex(pattern):
    return "(?:" + "[^.]*".join(re.escape(part) for part in pattern.split("*")) + ")"


def read_groups(path, failures):
    groups = []
    expected = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        failures.append(f"groups file {path} can't be read ({error.strerror})")
        return groups, expected

    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        where = f"{path} line {number}"
        if fields[0] == "gates" and len(fields) == 2 and fields[1].isdigit():
            if expected is not None:
                failures.append(f"{where} gives the gate count a second time")
            expected = int(fields[1])
        elif fields[0] == "group" and len(fields) >= 4:
            try:
                bound = float(fields[2])
            except ValueError:
                failures.append(f"{where}: bound '{fields[2]}' is no number")
                continue
            if any(group.name == fields[1] for group in groups):
                failures.append(f"{where}: group {fields[1]} is defined twice")
                continue
            groups.append(Group(fields[1], bound, fields[3:]))
        else:
            failures.append(f"{where} can't be parsed: {line.strip()}")

    if expected is None:
        failures.append(f"{path} gives no gate count")
    if not groups:
        failures.append(f"{path} holds no group")
    return groups, expected


def read_log(path, failures):
    gates = {}
    clocks = []
    bench_passed = False
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        failures.append(f"run log {path} can't be read ({error.strerror})")
        return gates, clocks, bench_passed

    for number, line in enumerate(lines, 1):
        text = line.strip()
        if text == "BENCH PASS":
            bench_passed = True
        if not text.startswith("gate-duty"):
            continue
        gate = GATE_LINE.fullmatch(text)
        clock = CLOCK_LINE.fullmatch(text)
        if gate:
            path_name, pulses, unknown = gate.group(1), int(gate.group(2)), int(gate.group(3))
            if path_name in gates:
                failures.append(f"gate {path_name} is printed twice")
            gates[path_name] = (pulses, unknown)
        elif clock:
            clocks.append((clock.group(1), int(clock.group(2)), int(clock.group(3))))
        else:
            failures.append(f"log line {number} can't be parsed: {text}")
    return gates, clocks, bench_passed


def check(args):
    failures = []
    groups, expected = read_groups(args.groups, failures)
    probes, clocks, bench_passed = read_log(args.log, failures)

    if not bench_passed:
        failures.append("the bench printed no BENCH PASS")
    if len(clocks) != 1:
        failures.append(f"the run printed {len(clocks)} clock lines, not 1")
        report(groups, 0, failures)
        return 1
    clock_path, cycles, registered = clocks[0]
    if not clock_path.endswith(CLOCK_NAME):
        failures.append(f"clock counter {clock_path} is not the chip's {CLOCK_NAME[1:]}")
    if cycles == 0:
        failures.append("the run counted no clk cycle after reset")
    chip = clock_path[: -len(CLOCK_NAME)] + "."

    if not probes:
        failures.append("the run printed no probe lines")
    if len(probes) != registered:
        failures.append(f"the run printed {len(probes)} probe lines, but {registered} probes started")
    if expected is not None and len(probes) != expected:
        failures.append(f"the run printed {len(probes)} probe lines, the groups file expects {expected} gates")

    for probe, (pulses, unknown) in sorted(probes.items()):
        if not probe.startswith(chip) or not probe.endswith(PROBE_NAME):
            failures.append(f"probe {probe} does not sit in a gate of {chip[:-1]}")
            continue
        gate = probe[len(chip) : -len(PROBE_NAME)]
        if unknown:
            failures.append(f"gate {gate} gave {unknown} edges to an unknown value")
        owners = [group for group in groups if group.regex.fullmatch(gate)]
        if not owners:
            failures.append(f"gate {gate} is in no group")
        elif len(owners) > 1:
            failures.append(f"gate {gate} is in groups {', '.join(group.name for group in owners)}")
        for group in owners:
            group.gates.append(gate)
            group.pulses += pulses

    for group in groups:
        if not group.gates:
            failures.append(f"group {group.name} matches no gate")

    return report(groups, cycles, failures)


def duty(group, cycles):
    if not group.gates or cycles == 0:
        return None
    return 100.0 * group.pulses / (len(group.gates) * cycles)


def report(groups, cycles, failures):
    rows = [["group", "gates", "pulses", "clk cycles", "duty %", "bound %"]]
    for group in groups:
        value = duty(group, cycles)
        shown = "-" if value is None else f"{value:.2f}"
        rows.append([group.name, str(len(group.gates)), str(group.pulses), str(cycles), shown, f"{group.bound:.2f}"])
        if value is not None and value > group.bound:
            failures.append(f"group {group.name}: duty {value:.4f}% is above its bound of {group.bound:.2f}%")

    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        print("  ".join(cells))
    print()

    for group in groups:
        value = duty(group, cycles)
        if value is not None:
            print(f"duty {group.name} {value:.2f}")

    # Group failures first, so that the reason a bad input stops is easy to find
    for message in sorted(failures, key=lambda text: not text.startswith("group ")):
        print(f"FAIL {message}")
    if failures:
        print("gate-duty: FAIL")
        return 1
    print("gate-duty: PASS")
    return 0


# The enable connection of a clock_gate instance becomes 1'b1. The instance
# is given by name, or by the line of its head where a module holds two of
# the same name in different generate blocks.
def tie(args):
    text = open(args.file).read()
    if args.instance.isdigit():
        heads = [head for head in re.finditer(r"\bclock_gate\s+\w+\s*\(", text)
                 if text.count("\n", 0, head.start()) + 1 == int(args.instance)]
        what = f"at line {args.instance}"
    else:
        heads = list(re.finditer(r"\bclock_gate\s+" + re.escape(args.instance) + r"\s*\(", text))
        what = f"named {args.instance}"
    if len(heads) != 1:
        print(f"FAIL {args.file} holds {len(heads)} clock_gate instances {what}, not 1")
        return 1

    port = re.compile(r"\.enable\s*\(").search(text, heads[0].end())
    close = instance_end(text, heads[0].end())
    if port is None or close is None or port.start() > close:
        print(f"FAIL no enable connection found in {args.instance} of {args.file}")
        return 1

    depth = 1
    position = port.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    old = text[port.start() : position]
    open(args.file, "w").write(text[: port.start()] + ".enable  (1'b1)" + text[position:])
    print(f"{args.file}: {args.instance} {' '.join(old.split())} tied to .enable (1'b1)")
    return 0


def instance_end(text, start):
    depth = 1
    for position in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        if depth == 0:
            return position
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check_parser = commands.add_parser("check")
    check_parser.add_argument("log")
    check_parser.add_argument("groups")
    tie_parser = commands.add_parser("tie")
    tie_parser.add_argument("file")
    tie_parser.add_argument("instance", help="instance name, or the line of its head")
    args = parser.parse_args()
    return check(args) if args.command == "check" else tie(args)


if __name__ == "__main__":
    sys.exit(main())

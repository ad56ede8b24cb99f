#!/usr/bin/env python3
"""Standard cells and flip-flops of the synthesized netlist by unit (usage: unit_cells.py NETLIST)."""

import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
FLOP = re.compile(r"sg13g2_s?df")

# Rows in order, each with the path prefixes that make it
UNITS = [
    ("receivers (4 + reference)", ["u_core.u_front.u_rx0", "u_core.u_front.u_rx1", "u_core.u_front.u_rx2",
                                   "u_core.u_front.u_rx3", "u_core.u_front.u_rxref"]),
    ("blanking", ["u_core.u_front.u_blank"]),
    ("refgen", ["u_core.u_front.u_refgen"]),
    ("notch", ["u_core.u_front.u_notch"]),
    ("transmitters (4)", ["u_core.u_front.u_tx0", "u_core.u_front.u_tx1", "u_core.u_front.u_tx2",
                          "u_core.u_front.u_tx3"]),
    ("frame timer", ["u_core.u_front.u_timer"]),
    ("rls_ctrl", ["u_core.u_rls.u_ctrl"]),
    ("reciprocal", ["u_core.u_rls.u_recip"]),
    ("lane 0", ["u_core.u_rls.u_lane0"]),
    ("lane 1", ["u_core.u_rls.u_lane1"]),
    ("lane 2", ["u_core.u_rls.u_lane2"]),
    ("lane 3", ["u_core.u_rls.u_lane3"]),
    ("cov_store", ["u_core.u_rls.u_cov"]),
    ("SPI registers", ["u_core.u_spi"]),
    ("BIST", ["u_core.u_mbist", "u_core.u_start_sync"]),
    ("reset and clock wrappers", ["u_core.u_rsync", "u_core.u_rctl", "u_core.u_spiclk"]),
    ("SRAM wrappers (11)", []),
    ("the rest", []),
]
REST = "the rest"
WRAPPERS = "SRAM wrappers (11)"
WRAPPER_PATH = re.compile(r"\.(u_ram|g_bank\[\d+\]\.u_bank)\.")
MACRO_PATH = re.compile(r"\.(u_ram|u_bank)\.u_macro$")


def unit_of(path, macro=False):
    if macro:
        path = MACRO_PATH.sub("", path)
    elif WRAPPER_PATH.search(path):
        return WRAPPERS
    for unit, prefixes in UNITS:
        if any(path.startswith(prefix + ".") for prefix in prefixes):
            return unit
    return REST


def read_netlist(path):
    text = open(path).read()
    body = text.split(");", 1)[1]
    cells = []
    pattern = re.compile(r"^\s+(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        master, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        connections = []
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)", pins):
            nets = pin.group(2).strip().strip("{}")
            for net in nets.split(","):
                net = net.strip().lstrip("\\")
                if net and not net.startswith(("1'", "32'")):
                    connections.append((pin.group(1), net))
        cells.append((master, name, connections))
    return cells


def is_standard(master):
    return master.startswith("sg13g2_") and not master.startswith("sg13g2_IOPad")


def connect(cells):
    driver = {}
    readers = collections.defaultdict(list)
    output_net = {}
    for index, (master, _, connections) in enumerate(cells):
        standard = is_standard(master)
        for pin, net in connections:
            if standard and pin in OUTPUT_PINS:
                driver[net] = index
                output_net[index] = net
            else:
                readers[net].append(index)
    return driver, readers, output_net


def attribute(cells, is_made_up, outside=()):
    # Units of named cells, none for pads and the cells outside
    named_unit = {}
    for index, (master, name, _) in enumerate(cells):
        if master.startswith("sg13g2_IOPad") or index in outside:
            named_unit[index] = None
        elif not is_made_up(name):
            named_unit[index] = unit_of(name, macro=master.startswith("RM_"))
    driver, readers, output_net = connect(cells)

    # Only registers, clock gates and macros keep their hierarchy path. A gate with a
    # made-up name (_051799_) goes with the unit of the registers and SRAM pins that
    # its output reaches through other such gates, else with the unit that drives
    # it, else with the rest.
    forward_memo = {}
    backward_memo = {}

    def forward(index):
        if index not in forward_memo:
            forward_memo[index] = frozenset()
            reached = set()
            for reader in readers.get(output_net.get(index), []):
                if reader == index:
                    continue
                if reader in named_unit:
                    reached.add(named_unit[reader])
                else:
                    reached |= forward(reader)
            forward_memo[index] = frozenset(reached - {None})
        return forward_memo[index]

    def backward(index):
        if index not in backward_memo:
            backward_memo[index] = frozenset()
            reached = set()
            for pin, net in cells[index][2]:
                if pin in OUTPUT_PINS or net not in driver:
                    continue
                source = driver[net]
                if source in named_unit:
                    reached.add(named_unit[source])
                else:
                    reached |= backward(source)
            backward_memo[index] = frozenset(reached - {None})
        return backward_memo[index]

    # Unit and rule of every standard cell
    sys.setrecursionlimit(400000)
    placed = {}
    for index, (master, _, _) in enumerate(cells):
        if not is_standard(master):
            continue
        if index in outside:
            placed[index] = (None, "outside")
            continue
        if index in named_unit:
            placed[index] = (named_unit[index], "name")
            continue
        reached, rule = forward(index), "reach"
        if len(reached) != 1:
            reached, rule = backward(index), "driver"
        if len(reached) != 1:
            rule = "shared"
        placed[index] = (next(iter(reached)) if len(reached) == 1 else REST, rule)
    return placed


def main():
    cells = read_netlist(sys.argv[1])
    placed = attribute(cells, lambda name: name.startswith("_"))

    counts = collections.Counter()
    flops = collections.Counter()
    rules = collections.Counter()
    total = total_flops = 0
    for index, (unit, rule) in placed.items():
        total += 1
        if rule != "name":
            rules[rule] += 1
        counts[unit] += 1
        if FLOP.match(cells[index][0]):
            flops[unit] += 1
            total_flops += 1

    # Table
    print(f"{'unit':28s} {'cells':>8s} {'flops':>8s}")
    for unit, _ in UNITS:
        print(f"{unit:28s} {counts[unit]:8d} {flops[unit]:8d}")
    print(f"{'total':28s} {sum(counts.values()):8d} {sum(flops.values()):8d}")
    print(f"made-up gates: {rules['reach']} by the unit they reach, {rules['driver']} by their driver, "
          f"{rules['shared']} shared")
    # Every unit must own flops, or its prefix matched nothing, and the parse must
    # have taken every cell line of the netlist.
    lines = re.findall(r"^\s+(sg13g2_\w+)\s", open(sys.argv[1]).read(), re.M)
    listed = [master for master in lines if not master.startswith("sg13g2_IOPad")]
    problems = [f"no flops in {unit}" for unit, _ in UNITS if flops[unit] == 0]
    if total != len(listed) or total_flops != sum(1 for master in listed if FLOP.match(master)):
        problems.append(f"{len(listed)} cell lines in the netlist, {total} cells parsed")
    for problem in problems:
        print(f"FAIL {problem}", file=sys.stderr)
    if problems:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

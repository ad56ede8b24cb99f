#!/usr/bin/env python3
"""Workload power of a sign-off power run by unit, by kind and by clock gate (usage: power_tables.py POWER_DIR NETLIST [ACTIVITY_TCL] [--groups FILE])."""

import argparse
import collections
import csv
import json
import os
import re
import statistics
import sys
import types

# No bytecode is written beside unit_cells.py, so that the work tree stays clean.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_cells  # noqa: E402

TOLERANCE_MW = 0.01
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FLOP = unit_cells.FLOP
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
CLOCK_MUX = re.compile(r"sg13g2_mux2_\d+$")
PAD = re.compile(r"sg13g2_IOPad")
PAD_RING = re.compile(r"sg13g2_(Filler\d+|Corner)$|bondpad_")
FILL = re.compile(r"sg13g2_(fill_\d+|decap_\d+|antennanp)$")
SCAN_OUT_PAD = re.compile(r"u_pad_scan_out\d+$")
SUPPLY_PAD = re.compile(r"sg13g2_IOPad(IO)?(Vdd|Vss)$")
OTHER_GROUP = "other"


def fail(message):
    print(f"power_tables: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(folder):
    path = os.path.join(folder, "instances.tsv")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    log = os.path.join(folder, "power.log")
    if not os.path.isfile(log) or "SCRIPT FINISHED" not in open(log).read():
        fail(f"{log} is missing or does not end with SCRIPT FINISHED")

    instances = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header != HEADER:
            fail(f"{path}: header is {header}, not {HEADER}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                fail(f"{path}:{number}: {len(row)} fields, not {len(HEADER)}")
            name, cell = row[0], row[1]
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:])
            except ValueError:
                fail(f"{path}:{number}: a power is not a number: {row[2:]}")
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                fail(f"{path}:{number}: {name}: internal, switching and leakage do not add up to the total")
            if name in instances:
                fail(f"{path}:{number}: {name} is listed twice")
            instances[name] = (cell, internal, switching, leakage, total)
    if not instances:
        fail(f"{path} lists no instance")
    return instances


def read_activity(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for line in open(path):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} sets no activity")
    return activity


def read_clock_group(folder):
    path = os.path.join(folder, "clocks.log")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    members, periods = {"clock": set(), "sequential": set()}, {}
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["GROUP"] and fields[1] in members:
            members[fields[1]].add(fields[2])
        elif fields[:1] == ["CLOCK"]:
            periods[fields[1]] = float(fields[2])
    if not members["clock"] or not members["sequential"] or "clk" not in periods:
        fail(f"{path} has no clock or sequential group or no period of clk")
    return members, periods


# Gate groups of the gate-duty check, in its file's format. A star stands for
# any part of one instance name and never crosses a dot.
def read_gate_groups(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    gate_groups, expected = [], None
    for number, line in enumerate(open(path), start=1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        known = [name for name, _ in gate_groups] + [OTHER_GROUP]
        if fields[0] == "gates" and len(fields) == 2 and fields[1].isdigit() and expected is None:
            expected = int(fields[1])
        elif fields[0] == "group" and len(fields) >= 4 and fields[1] not in known and \
                re.fullmatch(r"\d+(\.\d*)?", fields[2]):
            patterns = "|".join("[^.]*".join(re.escape(part) for part in pattern.split("*"))
                                for pattern in fields[3:])
            gate_groups.append((fields[1], re.compile(f"(?:{patterns})")))
        else:
            fail(f"{path}:{number}: neither a new group nor the one gate count: {line.strip()}")
    if not gate_groups:
        fail(f"{path} holds no group")
    if expected is None:
        fail(f"{path} gives no gate count")
    return gate_groups, expected


def gate_path(name):
    return re.sub(r"\.u_cell$", "", name)


def pin_activity(activity, instance, pin):
    key = f"{instance}.{pin}"
    if key not in activity:
        fail(f"no activity for {key}")
    return activity[key]


def mw(watts):
    return watts * 1e3


def table(headers, rows, align=None):
    align = align or "l" + "r" * (len(headers) - 1)
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        parts = [value.ljust(width) if side == "l" else value.rjust(width)
                 for value, width, side in zip(row, widths, align)]
        return "  ".join(parts).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in cells[1:]] + [rule])


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def analyse(folder, netlist, activity_path=None, groups_path=None):
    if activity_path is None:
        activity_path = os.path.join(folder, os.pardir, "activity", "activity.tcl")
    activity_path = os.path.normpath(activity_path)
    if not os.path.isfile(netlist):
        fail(f"{netlist} is missing")

    instances = read_instances(folder)
    activity = read_activity(activity_path)
    groups, periods = read_clock_group(folder)
    clock_group = groups["clock"]
    cells = unit_cells.read_netlist(netlist)

    # Netlist parse and its match with the power table
    listed = re.findall(r"^\s+(?:sg13g2_\w+|RM_\w+)\s", open(netlist).read(), re.M)
    if len(listed) != len(cells):
        fail(f"{len(listed)} cell lines in {netlist}, {len(cells)} parsed")
    index_of = {}
    for index, (master, name, _) in enumerate(cells):
        if name not in instances:
            fail(f"{name} ({master}) of the netlist is not in instances.tsv")
        if instances[name][0] != master:
            fail(f"{name} is {master} in the netlist but {instances[name][0]} in instances.tsv")
        index_of[name] = index

    # Kind of every instance by its cell
    kind = {}
    for name, (master, *_) in instances.items():
        if FLOP.match(master):
            kind[name] = "flop"
        elif CLOCK_GATE.match(master):
            kind[name] = "gate"
        elif master.startswith("RM_"):
            kind[name] = "sram"
        elif PAD.match(master):
            kind[name] = "scan_out pad" if SCAN_OUT_PAD.match(name) else "pad"
        elif PAD_RING.match(master):
            kind[name] = "pad ring"
        elif FILL.match(master):
            kind[name] = "fill"
        elif master.startswith("sg13g2_"):
            kind[name] = "logic"
        else:
            fail(f"{name}: cell {master} is of no known kind")
        if kind[name] not in ("pad ring", "fill") and not SUPPLY_PAD.match(master) and name not in index_of:
            fail(f"{name} ({master}) of instances.tsv is not in the netlist {netlist}")

    driver, readers, output_net = unit_cells.connect(cells)

    def input_net(index, pin):
        for name, net in cells[index][2]:
            if name == pin:
                return net
        fail(f"{cells[index][1]} has no pin {pin}")

    # Clock network, walked up from every clock pin. A buffer or inverter on the
    # way is clock tree, and the first clock gate above a pin is the one that it
    # sits behind.
    tree, muxes, clock_logic = set(), set(), set()
    source_memo = {}

    def clock_source(net):
        walked = []
        while net not in source_memo:
            walked.append(net)
            index = driver.get(net)
            if index is None:
                result = None
                break
            master = cells[index][0]
            if BUFFER.match(master):
                tree.add(index)
                net = input_net(index, "A")
                continue
            if CLOCK_GATE.match(master):
                result = index
                break
            if CLOCK_MUX.match(master):
                muxes.add(index)
                for pin in ("A0", "A1"):
                    clock_source(input_net(index, pin))
            else:
                clock_logic.add(index)
            result = None
            break
        else:
            result = source_memo[net]
        for each in walked:
            source_memo[each] = result
        return result

    gate_of = {}
    for index, (master, name, connections) in enumerate(cells):
        for pin, net in connections:
            if (FLOP.match(master) or CLOCK_GATE.match(master)) and pin == "CLK" or \
                    master.startswith("RM_") and pin.endswith("CLK"):
                source = clock_source(net)
                if not master.startswith("RM_"):
                    gate_of[index] = source
    for index in tree:
        kind[cells[index][1]] = "tree"

    # Cross-check with the timer's clock network of the same power run
    ours = {cells[index][1] for index in tree | muxes | clock_logic} | \
        {cells[index][1] for index, (master, _, _) in enumerate(cells) if CLOCK_GATE.match(master)}
    theirs = {name for name in clock_group if not PAD.match(instances.get(name, ("",))[0])}
    if ours != theirs:
        extra, missing = sorted(ours - theirs)[:5], sorted(theirs - ours)[:5]
        fail(f"clock network differs from clocks.log: only here {extra}, only there {missing}")

    # Units, by the rule of unit_cells.py. Cells that the layout flow added (buffers,
    # hold cells, spares) have made-up names like synthesis's own gates, so they
    # go by the same reach and driver rules. The clock tree has a row of its own.
    placed = unit_cells.attribute(cells, lambda name: "." not in name, outside=tree)
    rules = collections.Counter()
    unit = {}
    sram_count = sum(1 for value in kind.values() if value == "sram")
    pad_count = sum(1 for value in kind.values() if value in ("pad", "scan_out pad"))
    rows_extra = {"sram": f"SRAMs ({sram_count})", "pad": f"pads ({pad_count})", "scan_out pad": f"pads ({pad_count})",
                  "pad ring": f"pads ({pad_count})", "tree": "clock tree", "fill": "fill, decap and antenna"}
    for name, what in kind.items():
        if what in rows_extra:
            unit[name] = rows_extra[what]
            continue
        unit[name], rule = placed[index_of[name]]
        if rule != "name":
            rules[rule] += 1

    total_w = sum(values[4] for values in instances.values())
    clock_rate = activity.get("clk", (0.0, 0.0))[0]
    if clock_rate <= 0:
        fail("no activity on port clk")
    frequency = clock_rate / 2
    if abs(frequency * periods["clk"] - 1) > 0.01:
        fail(f"clk toggles at {frequency / 1e6:.3f} MHz in the activity, but its period is {periods['clk'] * 1e9:.3f} ns")

    out = []
    out.append(f".. Generated by flow/power_tables.py from {os.path.abspath(folder)}, "
               f"{os.path.abspath(netlist)} and {activity_path}")
    out.append("")
    out.append(f"Total of instances.tsv: {mw(total_w):.3f} mW over {len(instances)} instances, "
               f"clk at {frequency / 1e6:.2f} MHz in the activity.")

    # Table 1: units
    by_unit = collections.defaultdict(float)
    for name, value in unit.items():
        by_unit[value] += instances[name][4]
    order = [name for name, _ in unit_cells.UNITS if name != unit_cells.REST] + \
        [rows_extra["sram"], rows_extra["pad"], rows_extra["tree"]]
    if by_unit.get(rows_extra["fill"], 0.0) > 0:
        order.append(rows_extra["fill"])
    order.append(unit_cells.REST)
    unknown = set(by_unit) - set(order)
    if unknown:
        fail(f"power in rows that the table does not print: {sorted(unknown)}")
    empty = [row for row in order if row != rows_extra["fill"] and by_unit.get(row, 0.0) <= 0]
    if empty:
        fail(f"no power in {empty}, so a unit's prefix matched nothing")
    rows = [[row, f"{mw(by_unit[row]):.2f}", percent(by_unit[row], total_w)] for row in order]
    unit_sum = sum(by_unit[row] for row in order)
    rows.append(["total", f"{mw(unit_sum):.2f}", percent(unit_sum, total_w)])
    out += ["", "Workload power by unit", "----------------------", "", table(["unit", "mW", "share"], rows), ""]
    out.append(f"Made-up cells placed by the unit they reach: {rules['reach']}, by their driver: "
               f"{rules['driver']}, in the rest: {rules['shared']}.")
    check_unit = abs(mw(unit_sum) - mw(total_w))
    out.append(f"Check: rows add up to {mw(unit_sum):.3f} mW against {mw(total_w):.3f} mW "
               f"(difference {check_unit:.4f} mW, limit {TOLERANCE_MW} mW).")
    if check_unit > TOLERANCE_MW:
        fail(f"unit rows add up to {mw(unit_sum):.3f} mW, not {mw(total_w):.3f} mW")

    # Table 2: kinds
    kind_rows = [("flop", "flip-flops"), ("tree", "clock tree buffers and inverters"), ("gate", "clock gates"),
                 ("logic", "other logic"), ("sram", "SRAMs"), ("scan_out pad", "pad cells, scan_out"),
                 ("pad", "pad cells, the others"), ("pad ring", "pad fillers, corners and bond pads"),
                 ("fill", "fill, decap and antenna")]
    kind_power = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, what in kind.items():
        entry = kind_power[what]
        entry[0] += 1
        entry[1] += instances[name][1] + instances[name][2]
        entry[2] += instances[name][3]
        entry[3] += instances[name][4]
    rows = []
    kind_table = []
    for what, label in kind_rows:
        count, dynamic, leakage, power = kind_power.get(what, [0, 0.0, 0.0, 0.0])
        if what in ("pad ring", "fill") and power <= 0:
            continue
        kind_table.append((label, count, power))
        rows.append([label, f"{count:,}", f"{mw(dynamic):.3f}", f"{mw(leakage):.3f}", f"{mw(power):.2f}",
                     percent(power, total_w)])
    kind_sum = sum(entry[3] for entry in kind_power.values())
    rows.append(["total", f"{len(instances):,}", "", "", f"{mw(kind_sum):.2f}", percent(kind_sum, total_w)])
    out += ["", "Workload power by kind", "----------------------", "",
            table(["kind", "cells", "dynamic mW", "leakage mW", "mW", "share"], rows), ""]
    mux_names = ", ".join(f"``{cells[index][1]}``" for index in sorted(muxes)) or "none"
    clock_pads = sorted(name for name in clock_group if PAD.match(instances.get(name, ("",))[0]))
    out.append(f"Clock muxes on the clock nets ({mux_names}) count as other logic. The timer's clock network "
               f"of the same run (clocks.log) holds the tree, the clock gates, these muxes and the pad cells "
               f"{' and '.join(clock_pads)}, and sign-off counts those pad cells with the pads.")
    if clock_logic:
        out.append(f"Other cells on the clock nets, counted as other logic: "
                   f"{', '.join(sorted(cells[index][1] for index in clock_logic))}.")

    # The sign-off report's groups, rebuilt from the same file
    group_of = {}
    for name, (master, *_) in instances.items():
        if master.startswith("RM_"):
            group_of[name] = "macro"
        elif PAD.match(master):
            group_of[name] = "pad"
        elif name in clock_group:
            group_of[name] = "clock"
        elif name in groups["sequential"]:
            group_of[name] = "sequential"
        else:
            group_of[name] = "combinational"
    rebuilt = collections.defaultdict(float)
    for name, group in group_of.items():
        rebuilt[group] += instances[name][4]
    rebuilt["power"] = total_w
    report = os.path.join(folder, os.pardir, "report.json")
    figures = {}
    if os.path.isfile(report):
        figures = json.load(open(report)).get("figures", {})
    text = ", ".join(f"{group} {mw(rebuilt[group]):.2f}" for group in
                     ("power", "clock", "sequential", "combinational", "macro", "pad"))
    if figures:
        worst = max(abs(mw(rebuilt[group]) - figures.get(f"{group}_power_mw" if group != "power" else "power_mw",
                                                             float("inf")))
                    for group in ("power", "clock", "sequential", "combinational", "macro", "pad"))
        out.append(f"The sign-off groups rebuilt from instances.tsv and clocks.log (mW): {text}. They differ from "
                   f"the run's report.json by {worst:.4f} mW at most.")
        if worst > TOLERANCE_MW:
            fail(f"the groups rebuilt from instances.tsv differ from report.json by {worst:.4f} mW")
    else:
        out.append(f"The sign-off groups rebuilt from instances.tsv and clocks.log (mW): {text}. There is no "
                   f"report.json beside the power folder, so they were not compared with it.")
    check_kind = abs(mw(kind_sum) - mw(total_w))
    out.append(f"Check: rows add up to {mw(kind_sum):.3f} mW against {mw(total_w):.3f} mW "
               f"(difference {check_kind:.4f} mW).")
    if check_kind > TOLERANCE_MW:
        fail(f"kind rows add up to {mw(kind_sum):.3f} mW, not {mw(total_w):.3f} mW")

    # Flops and their clocks
    flops = [index for index, (master, _, _) in enumerate(cells) if FLOP.match(master)]
    gates = [index for index, (master, _, _) in enumerate(cells) if CLOCK_GATE.match(master)]
    behind = collections.defaultdict(list)
    for index in flops:
        behind[gate_of[index]].append(index)
    flop_w = sum(instances[cells[index][1]][4] for index in flops)
    gated = [index for index in flops if gate_of[index] is not None]
    gated_w = sum(instances[cells[index][1]][4] for index in gated)
    other_clock = [index for index in behind[None]
                   if pin_activity(activity, cells[index][1], "CLK")[0] < 0.99 * clock_rate]

    # Table 3: clock gates
    rows = []
    gate_pulses = {}
    for index in gates:
        name = cells[index][1]
        enable_high = pin_activity(activity, name, "GATE")[1]
        pulses = pin_activity(activity, name, "GCLK")[0]
        gate_pulses[index] = pulses / clock_rate
        test_enable = pin_activity(activity, name, "SCE")
        if test_enable != (0.0, 0.0):
            fail(f"{name}: test enable SCE is active in the workload ({test_enable})")
        parent = gate_of.get(index)
        own = behind[index]
        own_w = sum(instances[cells[flop][1]][4] for flop in own)
        short = re.sub(r"^u_core\.|\.u_cell$", "", name)
        rows.append((own_w, [short, re.sub(r"^u_core\.|\.u_cell$", "", cells[parent][1]) if parent is not None else "",
                             f"{len(own):,}", f"{100.0 * pulses / clock_rate:.2f}", f"{100.0 * enable_high:.2f}",
                             f"{mw(instances[name][4]) * 1e3:.2f}", f"{mw(own_w):.3f}"]))
    rows.sort(key=lambda row: (-row[0], row[1][0]))
    out += ["", "Clock gating", "------------", ""]
    out.append(f"Flip-flops behind a clock gate: {len(gated):,} of {len(flops):,} "
               f"({percent(len(gated), len(flops))}), which take {mw(gated_w):.2f} of the flops' "
               f"{mw(flop_w):.2f} mW ({percent(gated_w, flop_w)}). Of the others, "
               f"{len(behind[None]) - len(other_clock):,} are on ``clk`` itself "
               f"({mw(sum(instances[cells[i][1]][4] for i in behind[None] if i not in other_clock)):.2f} mW) and "
               f"{len(other_clock):,} on a slower clock "
               f"({mw(sum(instances[cells[i][1]][4] for i in other_clock)):.3f} mW).")
    nested = [index for index in gates if gate_of.get(index) is not None]
    if nested:
        out.append(f"Gates behind another gate: {len(nested)} of {len(gates)}. A flop counts once, with the "
                   f"innermost gate above it, and the flops of a gate are those that it clocks with no other gate "
                   f"between.")
    out.append("")
    out.append("The enable duty is read from the gate's own pins in the activity of the power run. Enabled "
               "cycles are the gated clock's pulses (half the toggles of GCLK) per ``clk`` cycle. GATE high is "
               "the share of time that the enable pin is high, which differs from it only for a gate behind "
               "another gate (column behind) or an enable that changes within a cycle. The test enable (SCE) "
               "is low throughout the workload.")
    out.append("")
    out.append(table(["clock gate", "behind", "flops", "enabled % of clk", "GATE high %", "gate uW", "flops mW"],
                     [row for _, row in rows], "llrrrrr"))

    # Gates on their own (gates, flops, pulses per clk cycle, flops' and gates' power)
    gate_table = collections.OrderedDict()
    for index in sorted(gates, key=lambda gate: cells[gate][1]):
        own = behind[index]
        gate_table[gate_path(cells[index][1])] = [1, len(own), gate_pulses[index],
                                                  sum(instances[cells[flop][1]][4] for flop in own),
                                                  instances[cells[index][1]][4]]

    # Gates by the groups of the gate-duty check
    group_table = None
    gate_group = {}
    if groups_path:
        gate_groups, expected = read_gate_groups(groups_path)
        group_table = collections.OrderedDict((name, [0, 0, 0.0, 0.0, 0.0])
                                              for name, _ in gate_groups + [(OTHER_GROUP, None)])
        for path, values in gate_table.items():
            owners = [name for name, pattern in gate_groups if pattern.fullmatch(path)]
            if len(owners) > 1:
                fail(f"gate {path} is in groups {', '.join(owners)} of {groups_path}")
            gate_group[path] = owners[0] if owners else OTHER_GROUP
            entry = group_table[gate_group[path]]
            for column, value in enumerate(values):
                entry[column] += value
        empty = [name for name, entry in group_table.items() if entry[0] == 0 and name != OTHER_GROUP]
        rows = []
        for name, (count, own, pulses, own_w, gate_w) in group_table.items():
            if name in empty:
                continue
            rows.append([name, f"{count}", f"{own:,}", f"{100.0 * pulses / count:.2f}" if count else "-",
                         f"{mw(own_w):.3f}", f"{mw(gate_w) * 1e3:.2f}"])
        all_gates = sum(entry[0] for entry in group_table.values())
        rows.append(["total", f"{all_gates}", f"{sum(entry[1] for entry in group_table.values()):,}",
                     f"{100.0 * sum(entry[2] for entry in group_table.values()) / all_gates:.2f}" if all_gates
                     else "-",
                     f"{mw(sum(entry[3] for entry in group_table.values())):.3f}",
                     f"{mw(sum(entry[4] for entry in group_table.values())) * 1e3:.2f}"])
        out += ["", "Clock gates by group", "--------------------", ""]
        out.append(f"The groups are those of the gate-duty check ({os.path.abspath(groups_path)}), and a gate "
                   f"that none of them matches goes in the row {OTHER_GROUP}. A group's duty is its gates' "
                   f"pulses over their number times the ``clk`` cycles, taken from the activity of the power run "
                   f"and not from the gate-duty check's own count. Its flops are those whose innermost gate is "
                   f"in the group.")
        if empty:
            out.append(f"The file's {len(empty)} groups that match no gate of this netlist are left out: "
                       f"{', '.join(empty)}.")
        if expected != len(gates):
            out.append(f"The file expects {expected} gates, and the netlist holds {len(gates)}.")
        out.append("")
        out.append(table(["group", "gates", "flops", "enabled % of clk", "flops mW", "gates uW"], rows))

    # Finer gating, estimated per register from the Q toggle counts. A flop's
    # internal power is split into a part per clock pulse and a part per Q
    # toggle by a least-squares fit over the flops of its cell, because the
    # library's state conditions make an idle flop's clock power differ from a
    # busy one's.
    rate = {}
    for index in flops:
        if index in other_clock:
            continue
        name = cells[index][1]
        rate[index] = (pin_activity(activity, name, "CLK")[0] / clock_rate,
                       pin_activity(activity, name, "Q")[0] / frequency)
    energy = {}
    for master in sorted({cells[index][0] for index in rate}):
        points = [(*rate[index], instances[cells[index][1]][1]) for index in rate if cells[index][0] == master]
        pulses = sum(c * c for c, _, _ in points)
        mixed = sum(c * a for c, a, _ in points)
        toggles = sum(a * a for _, a, _ in points)
        determinant = pulses * toggles - mixed * mixed
        if len(points) < 10 or determinant <= 0:
            continue
        by_pulse = sum(c * y for c, _, y in points)
        by_toggle = sum(a * y for _, a, y in points)
        per_pulse = (by_pulse * toggles - mixed * by_toggle) / determinant
        per_toggle = (pulses * by_toggle - mixed * by_pulse) / determinant
        residual = statistics.pstdev([y - per_pulse * c - per_toggle * a for c, a, y in points])
        energy[master] = (per_pulse, per_toggle, len(points), residual)
    leaf_share = {}
    for index in tree:
        sinks = readers.get(output_net[index], [])
        if sinks:
            leaf_share[output_net[index]] = instances[cells[index][1]][4] / len(sinks)
    # A gate behind a gate that never opened gives no scale, so it is skipped.
    gate_full_w = min(instances[cells[index][1]][4] * clock_rate / pin_activity(activity, cells[index][1], "CLK")[0]
                      for index in gates if pin_activity(activity, cells[index][1], "CLK")[0] > 0)

    registers = collections.defaultdict(list)
    for index in flops:
        stem = re.sub(r"\$_.*$", "", cells[index][1])
        stem = re.sub(r"\[\d+\]$", "", stem)
        registers[(stem, gate_of[index])].append(index)
    buckets = collections.OrderedDict((label, [0, 0.0, 0, 0.0]) for label in
                                      ("never", "below 1%", "1 to 10%", "10 to 50%", "50% or more"))
    saving = {False: [0.0, 0.0, 0, 0, 0.0], True: [0.0, 0.0, 0, 0, 0.0]}
    population = collections.Counter()
    left_out = collections.Counter()
    ranking = []
    for (stem, gate), members in registers.items():
        if members[0] not in rate:
            continue
        clock = max(rate[index][0] for index in members)
        changes = [rate[index][1] for index in members]
        for index, change in zip(members, changes):
            label = ("never" if change == 0 else "below 1%" if change < 0.01 else "1 to 10%" if change < 0.1
                     else "10 to 50%" if change < 0.5 else "50% or more")
            column = 0 if gate is None else 2
            buckets[label][column] += 1
            buckets[label][column + 1] += instances[cells[index][1]][4]
        if any(cells[index][0] not in energy for index in members) or clock <= 0:
            left_out[gate is not None] += len(members)
            continue
        clock_w = sum(max(0.0, instances[cells[index][1]][1] - energy[cells[index][0]][1] * rate[index][1])
                      for index in members)
        tree_w = sum(leaf_share.get(input_net(index, "CLK"), 0.0) for index in members)
        best, worst = min(max(changes), clock), min(sum(changes), clock)

        def saved(enable):
            return (clock_w + tree_w) * (1 - enable / clock) - gate_full_w * clock

        entry = saving[gate is not None]
        population[gate is not None] += len(members)
        entry[4] += clock_w + tree_w
        if saved(best) > 0:
            ranking.append((saved(best), saved(worst), stem, gate, len(members), best, worst, clock))
            entry[0] += saved(best)
            entry[2] += 1
            entry[3] += len(members)
        if saved(worst) > 0:
            entry[1] += saved(worst)

    out += ["", "Finer clock gating (estimate)", "-----------------------------", ""]
    out.append("This is an estimate, not a sign-off figure. A flop's Q changes in the share of ``clk`` cycles "
               "given by its Q toggles in the activity, and D equals Q in all the other cycles.")
    out.append("")
    rows = [[label, f"{values[0]:,}", f"{mw(values[1]):.2f}", f"{values[2]:,}", f"{mw(values[3]):.2f}"]
            for label, values in buckets.items()]
    out.append(table(["Q changes in", "flops on clk", "mW", "flops behind a gate", "mW"], rows))
    out.append("")
    for master, (per_pulse, per_toggle, count, residual) in sorted(energy.items()):
        out.append(f"* ``{master}``: internal power is {per_pulse * 1e6:.2f} uW at the full ``clk`` rate plus "
                   f"{per_toggle * 1e6:.2f} uW per Q change each cycle, fitted over {count:,} flops "
                   f"(rms residual {residual * 1e6:.2f} uW).")
    out.append("* A flop's clock part is its internal power less its part from Q changes. A gate saves the clock "
               "part in the cycles that it is off.")
    out.append(f"* A new clock gate costs {gate_full_w * 1e6:.2f} uW at the full ``clk`` rate, the least of the "
               f"present gates scaled to it.")
    out.append("* A leaf buffer of the clock tree is shared evenly among the pins it drives, and a flop's share "
               "goes with its gate. The tree above the leaves is left as it is.")
    out.append("* One gate is put on each register (flops of one name and clock) where it saves more than it "
               "costs. Its enable is high at least in the cycles of the register's busiest bit (the high "
               "saving) and at most in the sum of its bits' cycles (the low saving). An enable taken from "
               "the RTL may be high more often than the data changes, and the enable logic is not counted.")
    for key in (False, True):
        if left_out[key]:
            out.append(f"* {left_out[key]} flops {'behind a gate' if key else 'on clk'} have no fit for their "
                       f"cell and are left out.")
    out.append("")
    rows = []
    for key, label in ((False, "on ``clk``, no gate"), (True, "behind a gate, a finer gate below")):
        high, low, count, members, present = saving[key]
        rows.append([label, f"{population[key]:,}", f"{mw(present):.2f}", f"{count:,}", f"{members:,}",
                     f"{mw(low):.2f} to {mw(high):.2f}"])
    high = saving[False][0] + saving[True][0]
    low = saving[False][1] + saving[True][1]
    rows.append(["both", "", "", "", "", f"{mw(low):.2f} to {mw(high):.2f}"])
    out.append(table(["flops", "count", "clock part mW", "new gates", "flops behind them", "saving mW"], rows,
                     "lrrrrr"))
    out.append("")
    out.append(f"The saving is {percent(low, total_w)} to {percent(high, total_w)} of the {mw(total_w):.2f} mW. "
               f"The clock part counts the flops' clock part and their share of the leaf buffers. The "
               f"registers that save most are these.")
    for key in (False, True):
        out.append("")
        rows = []
        chosen = sorted((entry for entry in ranking if (entry[3] is not None) == key),
                        key=lambda entry: (-max(entry[1], 0.0), -entry[0]))[:12]
        for high_w, low_w, stem, gate, count, best, worst, clock in chosen:
            rows.append([re.sub(r"^u_core\.", "", stem),
                         re.sub(r"^u_core\.|\.u_cell$", "", cells[gate][1]) if gate is not None else "",
                         f"{count}", f"{100 * clock:.1f}", f"{100 * best:.2f} to {100 * worst:.2f}",
                         f"{mw(max(low_w, 0.0)):.3f} to {mw(high_w):.3f}"])
        out.append(table(["register", "behind", "flops", "clock % of clk", "enable % of clk", "saving mW"], rows,
                         "llrrrr"))

    flop_table = {}
    for index in flops:
        name = cells[index][1]
        gate, group = gate_of[index], None
        if gate is not None:
            group = gate_group.get(gate_path(cells[gate][1]), gate_path(cells[gate][1]))
        flop_table[name] = (instances[name][4], leaf_share.get(input_net(index, "CLK"), 0.0), group,
                            index in other_clock)
    return types.SimpleNamespace(
        lines=out, total_w=total_w, units=[(row, by_unit[row]) for row in order], kinds=kind_table,
        flops=len(flops), flop_w=flop_w, gated=len(gated), gated_w=gated_w, gates=len(gates), nested=len(nested),
        groups=group_table or gate_table, flop_table=flop_table)


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip())
    parser.add_argument("power_dir")
    parser.add_argument("netlist")
    parser.add_argument("activity", nargs="?")
    parser.add_argument("--groups", metavar="FILE", help="gate groups of the gate-duty check, for one more table")
    args = parser.parse_args()
    result = analyse(args.power_dir, args.netlist, args.activity, args.groups)
    print("\n".join(result.lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

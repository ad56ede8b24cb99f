#!/usr/bin/env python3
"""Writes a broken copy of the final netlist, for the gate-level checks to fail on."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) ?\((.*?)\);$", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Q", "X", "Y"}
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name.strip().lstrip("\\"))


def read_chains(path):
    chains = []
    with open(path) as chain_file:
        for line in chain_file:
            if line.startswith("chain "):
                chains.append([])
            elif line.startswith("  "):
                chains[-1].append(unescape(line))
    return chains


class Netlist:
    def __init__(self, path):
        with open(path) as netlist_file:
            self.text = netlist_file.read()
        self.instances = {}
        self.drivers = {}
        for match in INSTANCE.finditer(self.text):
            cell, name = match.group(1), unescape(match.group(2))
            if cell in ("module", "input", "output", "wire"):
                continue
            # An escaped net name ends at its space, which a new connection must keep.
            pins = dict(PIN.findall(match.group(3)))
            self.instances[name] = (cell, pins, match.start(3), match.end(3))
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net.strip()] = name
        self.edits = []

    def connect(self, instance, pin, net):
        cell, pins, start, end = self.instances[instance]
        body = self.text[start:end]
        found = list(re.finditer(r"\." + pin + r"\([^()]*\)", body))
        if len(found) != 1:
            sys.exit(f"{instance} has {len(found)} {pin} pins")
        self.edits.append((start + found[0].start(), start + found[0].end(), f".{pin}({net})"))

    def write(self, path):
        text = self.text
        for start, end, replacement in sorted(self.edits, reverse=True):
            text = text[:start] + replacement + text[end:]
        with open(path, "w") as netlist_file:
            netlist_file.write(text)


def output_flop(netlist, pad):
    if pad not in netlist.instances:
        sys.exit(f"no pad {pad}")
    net = netlist.instances[pad][1]["c2p"].strip()
    while net in netlist.drivers:
        name = netlist.drivers[net]
        cell, pins = netlist.instances[name][:2]
        if cell.startswith("sg13g2_sdfrbp"):
            return name
        if not PASS_THROUGH.match(cell):
            sys.exit(f"{pad} is driven through {cell} {name}, not straight from a flop")
        net = pins["A"].strip()
    sys.exit(f"no driver found for {net}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", help="scan chain list")
    parser.add_argument("--cut", nargs=2, type=int, metavar=("CHAIN", "POSITION"),
                        help="tie the scan input of a chain's flop to 0")
    parser.add_argument("--swap", nargs=4, type=int, metavar=("CHAIN", "POSITION", "OTHER", "OTHER_POSITION"),
                        help="swap the scan inputs of two flops")
    parser.add_argument("--tie-d", nargs=3, type=int, metavar=("CHAIN", "POSITION", "VALUE"),
                        help="tie the data input of a chain's flop to a constant")
    parser.add_argument("--no-reset", metavar="PAD", help="tie off the reset of the flop behind an output pad")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    if args.cut or args.swap or args.tie_d:
        if not args.chains:
            sys.exit("--cut, --swap and --tie-d need --chains")
        chains = read_chains(args.chains)
    if args.cut:
        flop = chains[args.cut[0]][args.cut[1]]
        netlist.connect(flop, "SCD", "1'b0")
        print(f"break: scan input of {flop} (chain {args.cut[0]}, flop {args.cut[1]}) tied to 0")
    if args.swap:
        first = chains[args.swap[0]][args.swap[1]]
        second = chains[args.swap[2]][args.swap[3]]
        netlist.connect(first, "SCD", netlist.instances[second][1]["SCD"])
        netlist.connect(second, "SCD", netlist.instances[first][1]["SCD"])
        print(f"break: scan inputs of {first} (chain {args.swap[0]}, flop {args.swap[1]}) "
              f"and {second} (chain {args.swap[2]}, flop {args.swap[3]}) swapped")
    if args.tie_d:
        chain, position, value = args.tie_d
        flop = chains[chain][position]
        netlist.connect(flop, "D", f"1'b{value}")
        print(f"break: data input of {flop} (chain {chain}, flop {position}) tied to {value}")
    if args.no_reset:
        flop = output_flop(netlist, args.no_reset)
        netlist.connect(flop, "RESET_B", "1'b1")
        print(f"break: reset of {flop}, behind {args.no_reset}, tied off")
    if not netlist.edits:
        sys.exit("nothing to break")
    netlist.write(args.output)


if __name__ == "__main__":
    main()

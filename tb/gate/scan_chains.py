#!/usr/bin/env python3
"""Checks the scan chain list against the netlist and writes the chain lengths as plusargs."""

import argparse
import re
import sys

CHAIN_HEADER = re.compile(r"^chain (\d+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$")
SCAN_FLOP = re.compile(r"^\s*sg13g2_sdfrbp_\w+\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
SCAN_PORT = re.compile(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", re.MULTILINE)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name.lstrip("\\"))


def read_chains(path):
    chains = {}
    current = None
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            header = CHAIN_HEADER.match(line)
            if header:
                index, length, scan_in, scan_out = (int(field) for field in header.groups())
                if index in chains:
                    sys.exit(f"{path}:{number}: chain {index} is listed twice")
                if scan_in != index or scan_out != index:
                    sys.exit(f"{path}:{number}: chain {index} runs from scan_in[{scan_in}] to scan_out[{scan_out}]")
                current = {"length": length, "flops": []}
                chains[index] = current
            elif line.startswith("  ") and current is not None:
                current["flops"].append(unescape(line.strip()))
            else:
                sys.exit(f"{path}:{number}: unparsed line: {line}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("netlist")
    parser.add_argument("plusargs")
    args = parser.parse_args()

    with open(args.netlist) as netlist_file:
        netlist = netlist_file.read()
    port = SCAN_PORT.search(netlist)
    if not port:
        sys.exit(f"{args.netlist}: no scan_in port")
    chain_count = int(port.group(1)) + 1
    netlist_flops = [unescape(name) for name in SCAN_FLOP.findall(netlist)]

    chains = read_chains(args.chains)
    errors = []
    for index in range(chain_count):
        if index not in chains:
            errors.append(f"chain {index} is missing")
            continue
        listed = len(chains[index]["flops"])
        if listed == 0 or listed != chains[index]["length"]:
            errors.append(f"chain {index} gives length {chains[index]['length']} but lists {listed} flops")
    for index in sorted(set(chains) - set(range(chain_count))):
        errors.append(f"chain {index} has no scan port")

    # Every scan flop of the netlist on exactly one chain
    seen = {}
    for index, chain in chains.items():
        for flop in chain["flops"]:
            if flop in seen:
                errors.append(f"{flop} is on chains {seen[flop]} and {index}")
            seen[flop] = index
    missing = set(netlist_flops) - set(seen)
    unknown = set(seen) - set(netlist_flops)
    if missing:
        errors.append(f"{len(missing)} scan flops of the netlist are on no chain, such as {sorted(missing)[0]}")
    if unknown:
        errors.append(f"{len(unknown)} listed flops are not in the netlist, such as {sorted(unknown)[0]}")

    if errors:
        for error in errors:
            print(f"scan chains: {error}")
        sys.exit(1)

    lengths = [chains[index]["length"] for index in range(chain_count)]
    with open(args.plusargs, "w") as plusarg_file:
        plusarg_file.write(f"+chain_count={chain_count}\n")
        for index, length in enumerate(lengths):
            plusarg_file.write(f"+chain_length{index}={length}\n")
    print(f"scan chains: {chain_count} chains of {', '.join(map(str, lengths))}, "
          f"{len(netlist_flops)} scan flops, each on one chain")


if __name__ == "__main__":
    main()

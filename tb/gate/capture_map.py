#!/usr/bin/env python3
"""Writes the RTL bench's tasks that load and read every scan flop's register bit."""

import argparse
import re
import sys

FLOP_NAME = re.compile(r"^([A-Za-z_][\w.\[\]]*)\$_DFFE?_P(?:N([01]))?P?_$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("include")
    args = parser.parse_args()

    chains = []
    with open(args.chains) as chain_file:
        for line in chain_file:
            if line.startswith("chain "):
                chains.append([])
            elif line.startswith("  ") and chains:
                chains[-1].append(unescape(line))

    loads = []
    reads = []
    inverted = 0
    for chain, flops in enumerate(chains):
        for position, flop in enumerate(flops):
            match = FLOP_NAME.match(flop)
            if not match:
                sys.exit(f"capture map: no register name in {flop}")
            register = "dut." + match.group(1)
            # A flop that resets to 1 holds the register's complement.
            invert = "~" if match.group(2) == "1" else ""
            inverted += bool(invert)
            loads.append(f"    {register} = {invert}state[{chain}][{position}];")
            reads.append(f"    state[{chain}][{position}] = {invert}{register};")

    with open(args.include, "w") as include:
        include.write(f"localparam int LONGEST = {max(len(flops) for flops in chains)};\n")
        include.write("logic state [CHAINS][LONGEST];\n\n")
        include.write("task automatic load_state();\n" + "\n".join(loads) + "\nendtask\n\n")
        include.write("task automatic read_state();\n" + "\n".join(reads) + "\nendtask\n")
    print(f"capture map: {len(loads)} register bits, {inverted} held inverted")


if __name__ == "__main__":
    main()

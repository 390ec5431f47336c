#!/usr/bin/env python3
# Scan chain fault for the shift check

import argparse
import re
import sys


def read_chains(path):
    chains = {}
    current = None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                current = int(fields[1])
                chains[current] = []
            else:
                chains[current].append(fields[0].replace("\\", ""))
    return chains


def instance_statement(text, name):
    match = re.search(r"\s\\?" + re.escape(name) + r"\s+\(", text)
    if not match:
        sys.exit(f"scan fault: instance {name} not found in the netlist")
    end = text.index(";", match.end())
    return match.start(), end + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=7)
    arguments = parser.parse_args()

    with open(arguments.netlist) as file:
        text = file.read()
    chain = read_chains(arguments.chains)[arguments.chain]

    # Rewire the SI of the flop in the middle of the chain to the SI of the flop before it, so that the chain loses one flop.
    position = len(chain) // 2
    victim = chain[position]
    skipped = chain[position - 1]
    start, end = instance_statement(text, skipped)
    source = re.search(r"\.SI\(([^)]*)\)", text[start:end]).group(1)
    start, end = instance_statement(text, victim)
    statement = text[start:end]
    rewired = re.sub(r"\.SI\([^)]*\)", f".SI({source})", statement)
    text = text[:start] + rewired + text[end:]

    with open(arguments.output, "w") as file:
        file.write(text)
    print(f"scan fault: chain {arguments.chain} flop {position} ({victim}) takes SI from {source}, skipping {skipped}")


if __name__ == "__main__":
    main()

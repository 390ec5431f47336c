#!/usr/bin/env python3
"""Net splice between two DEF files"""

import argparse
import sys


def net_statements(path):
    """Return the lines before NETS, the net statements by name in order, and the lines after."""
    head, statements, tail = [], {}, []
    order = []
    part = head
    current = None
    for line in open(path):
        if part is head and line.startswith("NETS "):
            head.append(line)
            part = statements
            continue
        if part is statements:
            if line.startswith("END NETS"):
                part = tail
                tail.append(line)
                continue
            if current is None:
                if not line.startswith("    - "):
                    sys.exit(f"def splice: unexpected line in the NETS of {path}: {line.strip()[:80]}")
                current = line.split()[1]
                order.append(current)
                statements[current] = []
            statements[current].append(line)
            if line.rstrip().endswith(";"):
                current = None
            continue
        part.append(line)
    if not order:
        sys.exit(f"def splice: no NETS in {path}")
    return head, order, statements, tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF whose nets are kept")
    parser.add_argument("routed", help="DEF that holds the new wiring of the listed nets")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("out")
    arguments = parser.parse_args()

    names = [line.strip() for line in open(arguments.nets) if line.strip()]
    head, order, statements, tail = net_statements(arguments.base)
    _, _, routed, _ = net_statements(arguments.routed)
    for name in names:
        if name not in statements:
            sys.exit(f"def splice: {name} is not a net of {arguments.base}")
        if name not in routed:
            sys.exit(f"def splice: {name} is not a regular net of {arguments.routed}")
        statements[name] = routed[name]
    with open(arguments.out, "w") as handle:
        handle.writelines(head)
        for name in order:
            handle.writelines(statements[name])
        handle.writelines(tail)
    print(f"def splice: {len(names)} of {len(order)} nets taken from {arguments.routed}")


if __name__ == "__main__":
    main()

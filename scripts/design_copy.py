#!/usr/bin/env python3
# Design description of a patched copy

import argparse
import json
import os

# entries that name files, as (table, key)
FILE_ENTRIES = ((None, "files"), ("bench", "files"), ("bench", "data"), (None, "spec"), (None, "model"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the copy")
    parser.add_argument("folder", help="the copy's folder from the project root")
    parser.add_argument("out")
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                        help="clock period and target of a speed grade")
    arguments = parser.parse_args()
    design = json.load(open(arguments.design))

    # prefix every file entry with the copy's folder
    for table_name, key in FILE_ENTRIES:
        table = design if table_name is None else design.get(table_name, {})
        if key not in table:
            raise SystemExit(f"eco source: FAIL {arguments.design} has no {'.'.join(filter(None, (table_name, key)))}")
        value = table[key]
        if isinstance(value, list):
            table[key] = [os.path.join(arguments.folder, item) for item in value]
        else:
            table[key] = os.path.join(arguments.folder, value)

    # set the clock periods of a speed grade
    for item in arguments.period:
        port, _, period = item.partition("=")
        clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == port]
        if len(clocks) != 1 or not period:
            raise SystemExit(f"eco source: FAIL no single clock {port} for --period {item}")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
        print(f"eco source: {port} at {float(period)} ns")

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco source: {arguments.out} names {len(design['files'])} sources under {arguments.folder}")


if __name__ == "__main__":
    main()

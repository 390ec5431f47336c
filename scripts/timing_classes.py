#!/usr/bin/env python3
# Table of setup slack by path class

import argparse
import sys


def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["class", "slack_ps", "endpoints"]:
            raise SystemExit(f"timing classes: FAIL {path} has no class table header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                rows[fields[0]] = (float(fields[1]), int(fields[2]), fields[3], fields[4])
            except (IndexError, ValueError):
                raise SystemExit(f"timing classes: FAIL {path} line {number} is not a class row: {line.strip()}")
    if not rows:
        raise SystemExit(f"timing classes: FAIL {path} holds no class")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", metavar="LABEL=TSV")
    parser.add_argument("--margin", type=float, default=50.0, help="setup repair margin in ps")
    parser.add_argument("--rst", help="table to write")
    arguments = parser.parse_args()

    # read every table
    labels = []
    tables = {}
    for item in arguments.tables:
        label, _, path = item.partition("=")
        if not path:
            raise SystemExit(f"timing classes: FAIL {item} is not LABEL=TSV")
        labels.append(label)
        tables[label] = read_table(path)
        print(f"timing classes: {label}: {len(tables[label])} classes from {path}")

    # one row a class, worst slack of each table, marked where it is short of the margin
    classes = sorted(set().union(*(table.keys() for table in tables.values())))
    header = ["Class"] + labels
    rows = []
    for name in classes:
        row = [name]
        for label in labels:
            if name not in tables[label]:
                row.append("")
                continue
            slack = tables[label][name][0]
            row.append(f"{slack:+.1f}" + (" *" if slack < arguments.margin else ""))
        rows.append(row)
    short = {label: sum(1 for value in tables[label].values() if value[0] < arguments.margin) for label in labels}
    for label in labels:
        print(f"timing classes: {label}: {short[label]} classes below the {arguments.margin:g} ps margin, "
              f"worst {min(value[0] for value in tables[label].values()):+.1f} ps")

    if arguments.rst:
        widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
        lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
        lines.append(rule)
        with open(arguments.rst, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"timing classes: wrote {arguments.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

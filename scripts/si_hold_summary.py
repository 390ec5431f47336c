#!/usr/bin/env python3
# Scan SI hold by hop class

import argparse
import statistics
import sys

HOPS = [
    ("same_leaf", "Same leaf net"),
    ("same_parent", "Sibling leaves, same parent net"),
    ("same_gate", "Same clock gate, other parent"),
    ("other_branch", "Other gate or branch"),
    ("input_port", "From an input port"),
]
COMPONENTS = [
    ("launch_clock_ps", "Launch clock (early)"),
    ("capture_clock_ps", "Capture clock (late)"),
    ("crpr_ps", "CRPR credit"),
    ("skew_ps", "Capture less launch, after CRPR"),
    ("clock_to_q_ps", "Clock to QN"),
    ("hold_buffer_ps", "Hold buffer delay"),
    ("rest_ps", "Rest of data path"),
    ("hold_time_ps", "SI hold time"),
    ("uncertainty_ps", "Hold uncertainty"),
    ("slack_ps", "Slack"),
    ("shortfall_ps", "Slack without hold buffers"),
]
COLUMNS = ["endpoint", "cell", "startpoint", "hop", "first_clock", "slack_ps", "launch_clock_ps", "capture_clock_ps", "crpr_ps",
           "clock_to_q_ps", "hold_buffer_ps", "hold_buffers", "rest_ps", "hold_time_ps", "uncertainty_ps", "shortfall_ps"]


def fail(message):
    print(f"si hold summary: FAIL {message}")
    sys.exit(1)


def percentile(values, share):
    ordered = sorted(values)
    index = share * (len(ordered) - 1)
    low = int(index)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (index - low)


def read_rows(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields")
            row = dict(zip(COLUMNS, fields))
            if row["hop"] not in dict(HOPS):
                fail(f"{path}:{number}: unknown hop class {row['hop']}")
            try:
                for key in COLUMNS[5:]:
                    row[key] = float(row[key]) if row[key] != "" else None
            except ValueError:
                fail(f"{path}:{number}: unparsable number in {fields[5:]}")
            if row["launch_clock_ps"] is not None:
                row["skew_ps"] = row["capture_clock_ps"] - row["crpr_ps"] - row["launch_clock_ps"]
                parts = (row["launch_clock_ps"] + row["clock_to_q_ps"] + row["hold_buffer_ps"] + row["rest_ps"]
                         - row["capture_clock_ps"] + row["crpr_ps"] - row["hold_time_ps"] - row["uncertainty_ps"])
                if abs(parts - row["slack_ps"]) > 0.01:
                    fail(f"{path}:{number}: components add up to {parts:.3f} ps against a slack of {row['slack_ps']:.3f} ps")
            else:
                row["skew_ps"] = None
            rows.append(row)
    if not rows:
        fail(f"no rows in {path}")
    return rows


def table(header, body):
    widths = [max(len(row[index]) for row in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:{width}s}" for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(f"{cell:{width}s}" for cell, width in zip(row, widths)) for row in body] + [rule]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--rst")
    args = parser.parse_args()

    rows = read_rows(args.table)
    print(f"si hold summary: {len(rows)} SI pins, every path adds up to its slack")
    text = []

    # components by hop class
    header = ["Component", "Hop class", "Pins", "Mean", "5%", "50%", "95%"]
    body = []
    for key, label in COMPONENTS:
        for hop, hop_label in HOPS:
            values = [row[key] for row in rows if row["hop"] == hop and row[key] is not None]
            if not values:
                continue
            body.append([label, hop_label, f"{len(values):,}", f"{statistics.fmean(values):.1f}",
                         f"{percentile(values, 0.05):.1f}", f"{percentile(values, 0.5):.1f}", f"{percentile(values, 0.95):.1f}"])
    text.append(table(header, body))

    # hold buffers and the order of clock arrival by hop class
    header = ["Hop class", "Pins", "Share", "Launch first", "Capture first", "Pins buffered", "Buffers", "Buffers per pin",
              "Buffer share", "Short without", "Mean short (ps)"]
    body = []
    total_buffers = sum(row["hold_buffers"] for row in rows)
    for hop, hop_label in HOPS:
        members = [row for row in rows if row["hop"] == hop]
        if not members:
            continue
        buffered = [row for row in members if row["hold_buffers"] > 0]
        buffers = sum(row["hold_buffers"] for row in members)
        short = [row["shortfall_ps"] for row in members if row["shortfall_ps"] < 0]
        body.append([hop_label, f"{len(members):,}", f"{100 * len(members) / len(rows):.1f}%",
                     f"{sum(row['first_clock'] == 'launch' for row in members):,}",
                     f"{sum(row['first_clock'] == 'capture' for row in members):,}",
                     f"{len(buffered):,}", f"{int(buffers):,}", f"{buffers / len(members):.2f}",
                     f"{100 * buffers / total_buffers:.1f}%" if total_buffers else "",
                     f"{len(short):,}", f"{statistics.fmean(short):.1f}" if short else ""])
    text.append(table(header, body))

    # shortfall by which clock comes first
    header = ["Hop class", "First clock", "Pins", "Skew mean (ps)", "Short without", "Shortfall 5% (ps)", "Shortfall 50% (ps)", "Buffers"]
    body = []
    for hop, hop_label in HOPS:
        for first in ("launch", "capture"):
            members = [row for row in rows if row["hop"] == hop and row["first_clock"] == first]
            if not members:
                continue
            values = [row["shortfall_ps"] for row in members]
            body.append([hop_label, first, f"{len(members):,}", f"{statistics.fmean(row['skew_ps'] for row in members):+.1f}",
                         f"{sum(value < 0 for value in values):,}", f"{percentile(values, 0.05):+.1f}",
                         f"{percentile(values, 0.5):+.1f}", f"{int(sum(row['hold_buffers'] for row in members)):,}"])
    text.append(table(header, body))

    # SI hold time by scan flop variant
    header = ["Cell", "Pins", "Min (ps)", "Mean (ps)", "Max (ps)"]
    body = []
    for cell in sorted({row["cell"] for row in rows}):
        values = [row["hold_time_ps"] for row in rows if row["cell"] == cell]
        body.append([cell, f"{len(values):,}", f"{min(values):.2f}", f"{statistics.fmean(values):.2f}", f"{max(values):.2f}"])
    text.append(table(header, body))

    print("\n".join(text))
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write("\n".join(text))
        print(f"si hold summary: tables written to {args.rst}")
    print("si hold summary: done")


if __name__ == "__main__":
    main()

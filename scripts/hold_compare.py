#!/usr/bin/env python3
# Flow against sign-off hold slack

import argparse
import statistics
import sys

CLASSES = [
    ("scan_si", "Scan SI"),
    ("sram", "SRAM inputs"),
    ("input_port", "Input port start"),
    ("register", "Register to register"),
    ("output_port", "Output ports"),
    ("clock_gate", "Clock-gate enables"),
    ("scan_enable", "Scan enable pins"),
    ("other", "Other"),
]


def fail(message):
    print(f"hold compare: FAIL {message}")
    sys.exit(1)


def read_flow(path, corner):
    slacks = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["corner", "endpoint", "slack_ps", "startpoint", "endpoint_cell"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path}:{number}: {len(fields)} fields")
            if fields[0] != corner:
                continue
            try:
                slacks[fields[1]] = (float(fields[2]), fields[4])
            except ValueError:
                fail(f"{path}:{number}: unparsable slack {fields[2]}")
    if not slacks:
        fail(f"no {corner} rows in {path}")
    print(f"hold compare: {len(slacks)} flow endpoints at {corner} from {path}")
    return slacks


def read_signoff(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 2 or fields[1] != "min":
                continue
            if len(fields) != 7:
                fail(f"{path}:{number}: {len(fields)} fields in a slack row")
            try:
                slack = float(fields[4]) * 1e3
            except ValueError:
                fail(f"{path}:{number}: unparsable slack {fields[4]}")
            endpoint, startpoint = fields[5], fields[6]
            if endpoint in rows and rows[endpoint][0] <= slack:
                continue
            rows[endpoint] = (slack, startpoint)
    if not rows:
        fail(f"no hold slack rows in {path}")
    print(f"hold compare: {len(rows)} sign-off endpoints from {path}")
    return rows


def endpoint_class(endpoint, startpoint, cell):
    if "/" not in endpoint:
        return "output_port"
    if cell.startswith("fakeram"):
        return "sram"
    if cell.startswith("ICG"):
        return "clock_gate"
    if endpoint.endswith("/SI"):
        return "scan_si"
    if endpoint.endswith("/SE"):
        return "scan_enable"
    if "/" not in startpoint:
        return "input_port"
    if endpoint.endswith("/D"):
        return "register"
    return "other"


def percentile(values, share):
    ordered = sorted(values)
    index = share * (len(ordered) - 1)
    low = int(index)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (index - low)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--tsv")
    parser.add_argument("--rst")
    args = parser.parse_args()

    flow = read_flow(args.flow, args.corner)
    signoff = read_signoff(args.signoff)

    # join by endpoint name and class each pair
    differences = {key: [] for key, _ in CLASSES}
    pairs = {key: [] for key, _ in CLASSES}
    missing = [name for name in signoff if name not in flow]
    extra = [name for name in flow if name not in signoff]
    for name, (slack, startpoint) in signoff.items():
        if name not in flow:
            continue
        flow_slack, cell = flow[name]
        key = endpoint_class(name, startpoint, cell)
        differences[key].append(slack - flow_slack)
        pairs[key].append((flow_slack, slack))
    joined = sum(len(values) for values in differences.values())
    print(f"hold compare: {joined} endpoints joined, {len(missing)} only in sign-off, {len(extra)} only in the flow")
    if joined == 0:
        fail("no endpoint in both tables")
    for name in missing[:5]:
        print(f"hold compare: only in sign-off: {name}")

    header = ["Class", "Endpoints", "Mean (ps)", "Min (ps)", "1% (ps)", "5% (ps)", "Max (ps)", "Flow min (ps)", "Sign-off min (ps)"]
    body = []
    for key, label in CLASSES:
        values = differences[key]
        if not values:
            body.append([label, "0"] + [""] * 7)
            continue
        body.append([label, f"{len(values):,}", f"{statistics.fmean(values):+.2f}", f"{min(values):+.2f}",
                     f"{percentile(values, 0.01):+.2f}", f"{percentile(values, 0.05):+.2f}", f"{max(values):+.2f}",
                     f"{min(flow for flow, _ in pairs[key]):+.1f}", f"{min(so for _, so in pairs[key]):+.1f}"])
    every = [value for values in differences.values() for value in values]
    body.append(["All", f"{len(every):,}", f"{statistics.fmean(every):+.2f}", f"{min(every):+.2f}",
                 f"{percentile(every, 0.01):+.2f}", f"{percentile(every, 0.05):+.2f}", f"{max(every):+.2f}",
                 f"{min(flow for values in pairs.values() for flow, _ in values):+.1f}",
                 f"{min(so for values in pairs.values() for _, so in values):+.1f}"])

    print(f"hold compare: sign-off less flow hold slack {args.label}")
    widths = [max(len(row[index]) for row in [header] + body) for index in range(len(header))]
    for row in [header] + body:
        print("hold compare: " + "  ".join(f"{cell:>{width}s}" if index else f"{cell:{width}s}"
                                          for index, (cell, width) in enumerate(zip(row, widths))))
    if args.tsv:
        with open(args.tsv, "w") as handle:
            for row in [header] + body:
                handle.write("\t".join(row) + "\n")
    if args.rst:
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(f"{cell:{width}s}" for cell, width in zip(header, widths)), rule]
        lines += ["  ".join(f"{cell:{width}s}" for cell, width in zip(row, widths)) for row in body] + [rule]
        with open(args.rst, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("hold compare: done")


if __name__ == "__main__":
    main()

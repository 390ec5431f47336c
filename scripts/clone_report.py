#!/usr/bin/env python3
# Register cloning report

import argparse
import re
import sys


def read_report(path):
    registers = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 5:
                name, kind, copies, loads, slack = fields
                registers[name] = (kind, int(copies), int(loads), None if slack == "none" else float(slack))
    return registers


def family(name):
    name = name.replace("\\", "")
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def slack_text(slack):
    return "none" if slack is None else f"{slack:+.1f}"


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="every flop before cloning")
    parser.add_argument("cloned", help="the same registers after the cloning stage")
    parser.add_argument("final", help="the same registers in the final database")
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()

    # limit of the cloning step
    with open(arguments.settings) as file:
        match = re.search(r"^set max_flop_fanout (\d+)", file.read(), re.M)
    if not match:
        print(f"clone report: FAIL, no max_flop_fanout in {arguments.settings}")
        sys.exit(1)
    limit = int(match.group(1))

    before = read_report(arguments.before)
    cloned = read_report(arguments.cloned)
    final = read_report(arguments.final)
    names = [name for name in before if before[name][2] > limit]
    names += [name for name in final if name not in names and final[name][1] > 0]
    if not names:
        print(f"clone report: FAIL, no register over {limit} loads in {arguments.before}")
        sys.exit(1)
    missing = [name for name in names if name not in before or name not in cloned or name not in final]
    for name in missing:
        print(f"clone report: {name} is missing from a report")

    # one line a register
    print("clone report: register, loads before, copies after cloning and at the end, largest load at the end, "
          "output slack before, after cloning and at the end (ps)")
    over = []
    for name in names:
        if name in missing:
            continue
        kind, _, loads, slack_before = before[name]
        _, copies_cloned, _, slack_cloned = cloned[name]
        _, copies_final, largest, slack_final = final[name]
        if largest > limit:
            over.append(name)
        print(f"clone report: {name} {kind} {loads} {copies_cloned} {copies_final} {largest} "
              f"{slack_text(slack_before)} {slack_text(slack_cloned)} {slack_text(slack_final)}")

    # one line a register family
    groups = {}
    for name in names:
        if name not in missing:
            groups.setdefault(family(name), []).append(name)
    print("clone report: family, registers, most loads before, copies at the end, largest load at the end, "
          "worst output slack before, after cloning and at the end (ps)")
    for key, members in groups.items():
        print(f"clone report: {key} {len(members)} {max(before[name][2] for name in members)} "
              f"{sum(final[name][1] for name in members)} {max(final[name][2] for name in members)} "
              f"{slack_text(worst(before[name][3] for name in members))} "
              f"{slack_text(worst(cloned[name][3] for name in members))} "
              f"{slack_text(worst(final[name][3] for name in members))}")

    copies = sum(final[name][1] for name in names if name not in missing)
    largest = max(final[name][2] for name in names if name not in missing) if len(missing) < len(names) else 0
    verdict = "PASS" if not over and not missing else "FAIL"
    print(f"clone report: {verdict}, {len(names)} registers, {copies} copies at the end, largest load {largest}, "
          f"limit {limit}, {len(over)} over, {len(missing)} missing")
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Lane stage balance record

import argparse
import re
import sys

from check_lane_balance import LIMIT_PS


def fail(message):
    print(f"lane balance record: FAIL, {message}")
    sys.exit(1)


def read_report(path):
    stages = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            lanes = dict(re.fullmatch(r"(lane\d+)=(\S+)", field).groups() for field in fields[3:])
            stages[fields[0]] = {"all": float(fields[1]), **{lane: float(slack) for lane, slack in lanes.items()}}
    return stages


def spread(figures):
    worst = min(figures, key=figures.get)
    best = max(figures, key=figures.get)
    return figures[best] - figures[worst], worst, best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", metavar="LABEL=REPORT", help="lane balance reports, first to last")
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()

    # repair margin of the back end
    with open(arguments.settings) as file:
        match = re.search(r"^set setup_margin (\S+)", file.read(), re.M)
    if not match:
        fail(f"no setup_margin in {arguments.settings}")
    margin = float(match.group(1))

    # read each report, which must give every stage in every lane
    reports = {}
    for item in arguments.reports:
        label, _, path = item.partition("=")
        stages = read_report(path)
        if len(stages) != 5:
            fail(f"{len(stages)} stages in {path}, expected 5")
        lanes = sorted({key for figures in stages.values() for key in figures if key != "all"})
        if not lanes:
            fail(f"no lane figures in {path}")
        for name, figures in stages.items():
            absent = [lane for lane in lanes if lane not in figures]
            if absent:
                fail(f"{name} has no figure for {', '.join(absent)} in {path}")
        reports[label] = (stages, lanes)

    # each stage in each lane, per report
    for label, (stages, lanes) in reports.items():
        for name, figures in stages.items():
            lane_text = " ".join(f"{lane} {figures[lane]:+.1f}" for lane in lanes)
            print(f"lane balance record: {label} {name} worst {figures['all']:+.1f} {lane_text}")

    # spread of both lanes together and of each lane, against the target
    for label, (stages, lanes) in reports.items():
        for column in ["all"] + lanes:
            figures = {name: stage[column] for name, stage in stages.items()}
            width, worst, best = spread(figures)
            state = "within" if width <= LIMIT_PS else "over"
            print(f"lane balance record: {label} {column} spread {width:.1f} ps from {worst} ({figures[worst]:+.1f}) "
                  f"to {best} ({figures[best]:+.1f}), {state} {LIMIT_PS:.0f} ps")

    # stages below the setup repair margin
    for label, (stages, lanes) in reports.items():
        below = [name for name, figures in stages.items() if figures["all"] < margin]
        print(f"lane balance record: {label} below the {margin:.0f} ps repair margin: {', '.join(below) or 'none'}")

    # change of each stage from one report to the next
    labels = list(reports)
    for earlier, later in zip(labels, labels[1:]):
        first, second = reports[earlier][0], reports[later][0]
        changes = " ".join(f"{name} {second[name]['all'] - first[name]['all']:+.1f}" for name in second)
        print(f"lane balance record: {earlier} to {later}: {changes}")

if __name__ == "__main__":
    main()

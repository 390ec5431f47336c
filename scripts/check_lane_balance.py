#!/usr/bin/env python3
# Lane stage balance check

import argparse
import sys

LIMIT_PS = 60.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    arguments = parser.parse_args()

    # read one stage a line: name, worst slack in ps, registers, lanes
    stages = {}
    with open(arguments.report) as file:
        for line in file:
            fields = line.split()
            if fields:
                stages[fields[0]] = float(fields[1])
    if len(stages) != 5:
        print(f"lane balance: FAIL, {len(stages)} stages in {arguments.report}, expected 5")
        sys.exit(1)

    worst = min(stages, key=stages.get)
    best = max(stages, key=stages.get)
    spread = stages[best] - stages[worst]
    for name, slack in stages.items():
        print(f"lane balance: {name} worst setup slack {slack:.1f} ps, {slack - stages[worst]:.1f} ps above {worst}")

    verdict = "PASS" if spread <= LIMIT_PS else "FAIL"
    print(f"lane balance: {verdict}, spread {spread:.1f} ps from {worst} ({stages[worst]:.1f}) to {best} ({stages[best]:.1f}), limit {LIMIT_PS:.0f} ps")
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Spare cell report"""

import argparse
import math
import re
import sys
from collections import defaultdict

import numpy


def fail(message):
    print(f"spares: FAIL {message}")
    sys.exit(1)


def read_mix(settings):
    text = open(settings).read()
    match = re.search(r"set spare_mix \{(.*?)\}", text, re.S)
    tie = re.search(r"set spare_tie (\S+)", text)
    if not match or not tie:
        fail(f"no spare_mix or spare_tie in {settings}")
    words = match.group(1).split()
    if len(words) % 3:
        fail(f"spare_mix in {settings} is not kind, master, count triples")
    mix = {words[i]: (words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)}
    mix["tie"] = (tie.group(1), 1)
    return mix


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = None
    rows = []
    components = []
    inside = False
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "ROW":
            # ROW name site x y orient DO count BY 1 STEP step 0 ;
            rows.append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
        elif words[0] == "COMPONENTS":
            inside = True
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            inside = False
        elif inside:
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                components.append(statement.strip())
                statement = ""
    if units is None or not rows or not components:
        fail(f"{path} has no units, rows or components")
    parsed = []
    for text in components:
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name, master, x, y, orient = match.groups()
            parsed.append((name, master, float(x) / units, float(y) / units))
        elif "+ PLACED" in text or "+ FIXED" in text:
            fail(f"unparsed component: {text[:80]}")
    rows = [(x / units, y / units, count, step / units) for x, y, count, step in rows]
    return rows, parsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, default=25.0)
    parser.add_argument("--max-share", type=float, default=2.0)
    parser.add_argument("--row-height", type=float, default=0.27)
    parser.add_argument("--rst")
    arguments = parser.parse_args()

    mix = read_mix(arguments.settings)
    sizes = read_sizes(arguments.lef)
    rows, components = read_def(arguments.def_file)
    print(f"spares: {len(components)} placed components and {len(rows)} rows in {arguments.def_file}")

    # clusters by name
    clusters = defaultdict(list)
    spare_area = defaultdict(float)
    spare_count = defaultdict(int)
    cell_area = 0.0
    for name, master, x, y in components:
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if master.startswith("fakeram") or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        cell_area += width * height
        match = re.match(r"spare_(\d+)_(tie|([a-z0-9]+)_\d+)$", name)
        if not name.startswith("spare_"):
            continue
        if not match:
            fail(f"spare {name} does not follow spare_CLUSTER_KIND_INDEX")
        kind = "tie" if match.group(2) == "tie" else match.group(3)
        if kind not in mix or mix[kind][0] != master:
            fail(f"spare {name} is a {master}, which the mix does not hold as {kind}")
        clusters[int(match.group(1))].append((kind, x + width / 2, y + height / 2))
        spare_area[master] += width * height
        spare_count[master] += 1
    if not clusters:
        fail("no spare cells")

    # complete clusters and their centres
    centres = []
    incomplete = []
    for number in sorted(clusters):
        counts = defaultdict(int)
        for kind, _, _ in clusters[number]:
            counts[kind] += 1
        missing = [kind for kind, (_, count) in mix.items() if counts[kind] < count]
        xs = [item[1] for item in clusters[number]]
        ys = [item[2] for item in clusters[number]]
        spread = max(max(xs) - min(xs), max(ys) - min(ys))
        if missing:
            incomplete.append(number)
            print(f"spares: cluster {number} lacks {', '.join(missing)}")
            continue
        centres.append((sum(xs) / len(xs), sum(ys) / len(ys)))
        print(f"spares: cluster {number} complete at ({centres[-1][0]:.1f}, {centres[-1][1]:.1f}) um, "
              f"{len(clusters[number])} cells over {spread:.1f} um")
    print(f"spares: {len(centres)} of {len(clusters)} clusters complete")
    if not centres:
        fail("no complete cluster")

    # farthest row site from a complete cluster
    centre_array = numpy.array(centres)
    farthest = (0.0, 0.0, 0.0)
    sites = 0
    for x0, y0, count, step in rows:
        xs = x0 + step * (numpy.arange(count) + 0.5)
        y = y0 + arguments.row_height / 2
        distance = numpy.sqrt((xs[:, None] - centre_array[None, :, 0]) ** 2 + (y - centre_array[None, :, 1]) ** 2).min(axis=1)
        index = int(distance.argmax())
        sites += count
        if distance[index] > farthest[0]:
            farthest = (float(distance[index]), float(xs[index]), y)
    print(f"spares: {sites} row sites, the farthest at ({farthest[1]:.2f}, {farthest[2]:.2f}) um, "
          f"{farthest[0]:.2f} um from a complete cluster (target {arguments.reach} um)")

    # spares by type and their share of the cell area
    total_area = sum(spare_area.values())
    share = 100.0 * total_area / cell_area
    for master in sorted(spare_area):
        print(f"spares: {master:24s} {spare_count[master]:4d} cells {spare_area[master]:8.2f} um2")
    print(f"spares: {sum(spare_count.values())} cells, {total_area:.2f} um2, {share:.2f}% of {cell_area:.1f} um2 "
          f"of standard cells (target {arguments.max_share}%)")

    if arguments.rst:
        with open(arguments.rst, "w") as handle:
            handle.write("Generated by scripts/spare_report.py.\n\n")
            handle.write("=========================  =====  ========\n")
            handle.write("Cell                       Count  um2\n")
            handle.write("=========================  =====  ========\n")
            for master in sorted(spare_area):
                handle.write(f"{master:25s}  {spare_count[master]:5d}  {spare_area[master]:8.2f}\n")
            handle.write(f"{'Total':25s}  {sum(spare_count.values()):5d}  {total_area:8.2f}\n")
            handle.write("=========================  =====  ========\n\n")
            handle.write(f"{len(centres)} complete clusters of {len(clusters)}; farthest row site "
                         f"{farthest[0]:.2f} um from a complete cluster; spares {share:.2f}% of the "
                         f"standard-cell area ({cell_area:.1f} um2).\n")

    problems = []
    if incomplete:
        problems.append(f"{len(incomplete)} incomplete clusters")
    if farthest[0] > arguments.reach:
        problems.append(f"a row site {farthest[0]:.2f} um from a complete cluster")
    if share > arguments.max_share:
        problems.append(f"spares at {share:.2f}% of the cell area")
    if problems:
        fail(", ".join(problems))
    print("spares: PASS")


if __name__ == "__main__":
    main()

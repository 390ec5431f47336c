#!/usr/bin/env python3
# DRC window coverage of sign-off runs

import argparse
import collections
import json
import os
import re
import sys

import klayout.db as db

import outline

# frozen outline of the layout under check, um
WIDTH, HEIGHT, NOTCH_X, NOTCH_Y = outline.outline()

# sign-off divides the die's bounding box into this grid of windows
COLUMNS = 20
ROWS = 18

# via layers V1 to V6, which a window's clip keeps inside the window and its halo
VIA_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0)]
BOUNDARY_LAYER = 235


def window_of(path):
    """(column, row) of the window that a clipped GDS holds, from the centre of its vias, or of all its shapes
    but the die boundary where it holds no via (a window with a few cells at the notch's edge)"""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.Box()
    for layer, datatype in VIA_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            box += db.Region(top.begin_shapes_rec(index)).bbox()
    if box.empty():
        for index in layout.layer_indexes():
            if layout.get_info(index).layer != BOUNDARY_LAYER:
                box += db.Region(top.begin_shapes_rec(index)).bbox()
    if box.empty():
        return None
    centre = box.to_dtype(layout.dbu).center()
    return (int(centre.x // (WIDTH / COLUMNS)), int(centre.y // (HEIGHT / ROWS)))


def macro_boxes(def_path, lef_paths):
    """Boxes of the placed macros, um, from the DEF and the macros' LEF sizes"""
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    boxes = []
    units = 1000.0
    inside = False
    for line in open(def_path):
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            units = float(words[3])
        elif words[:1] == ["COMPONENTS"]:
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and words[:1] == ["-"] and words[2] in sizes:
            at = words.index("(")
            x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
            width, height = sizes[words[2]]
            if words[at + 4] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x, y, x + width, y + height))
    return boxes


def macro_share(column, row, boxes):
    """Share of a window that the macros cover"""
    x0, y0 = column * WIDTH / COLUMNS, row * HEIGHT / ROWS
    x1, y1 = x0 + WIDTH / COLUMNS, y0 + HEIGHT / ROWS
    covered = sum(max(0.0, min(x1, b[2]) - max(x0, b[0])) * max(0.0, min(y1, b[3]) - max(y0, b[1])) for b in boxes)
    return covered / ((x1 - x0) * (y1 - y0))


def in_l(column, row):
    """A window that overlaps the L"""
    x0 = column * WIDTH / COLUMNS
    y0 = row * HEIGHT / ROWS
    return not (x0 >= NOTCH_X - 1e-6 and y0 >= NOTCH_Y - 1e-6)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of a sign-off run with a drc folder")
    parser.add_argument("--def", dest="def_path", help="final DEF, to count the windows over the SRAMs")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of an SRAM macro")
    parser.add_argument("--earlier", action="append", default=[],
                        help="record of this script on the same layout, whose runs count as drawn before these")
    arguments = parser.parse_args()

    failed = []
    covered = set()
    rules_total = collections.Counter()
    print(f"drc windows: {COLUMNS} x {ROWS} windows over {WIDTH} x {HEIGHT} um, "
          f"{sum(in_l(c, r) for c in range(COLUMNS) for r in range(ROWS))} of them on the L", flush=True)
    print(f"{'run':<12} {'windows':>8} {'new':>5} {'covered':>8} {'violations':>11} {'stock':>7}  verdict")

    # runs of earlier records, by the windows that they list
    grid = f"drc windows: {COLUMNS} x {ROWS} windows over {WIDTH} x {HEIGHT} um,"
    for record in arguments.earlier:
        lines = open(record).read().splitlines()
        if not any(line.startswith(grid) for line in lines):
            failed.append(f"{record}: not a record of the same window grid")
            continue
        runs = [re.fullmatch(r"drc windows: (\S+) drew ((?:\d+,\d+ ?)*)", line) for line in lines]
        runs = [match for match in runs if match]
        if not runs:
            failed.append(f"{record}: no run lists its windows")
        for match in runs:
            label = f"{match.group(1)}*"
            windows = {tuple(int(value) for value in item.split(",")) for item in match.group(2).split()}
            new = windows - covered
            covered |= windows
            print(f"{label:<12} {len(windows):>8} {len(new):>5} {len(covered):>8} {'-':>11} {'-':>7}  earlier", flush=True)
    for argument in arguments.runs:
        label, folder = argument.split("=", 1)
        drc = os.path.join(folder, "drc")
        report = os.path.join(folder, "report.json")
        if not os.path.isdir(drc) or not os.path.isfile(report):
            failed.append(f"{label}: no drc folder or report in {folder}")
            continue
        check = json.load(open(report))["checks"].get("drc")
        if not check:
            failed.append(f"{label}: the report has no drc check")
            continue
        files = sorted((name for name in os.listdir(drc) if re.fullmatch(r"window\d+\.gds", name)),
                       key=lambda name: int(re.findall(r"\d+", name)[0]))
        windows = set()
        for name in files:
            window = window_of(os.path.join(drc, name))
            if window is None:
                failed.append(f"{label}: {name} holds no via to place it")
                continue
            windows.add(window)
        new = windows - covered
        covered |= windows
        rules = collections.Counter()
        for line in open(os.path.join(drc, "violations.txt")):
            words = line.split()
            if len(words) != 5:
                failed.append(f"{label}: unparsed marker line {line.strip()}")
                continue
            rules[words[0]] += 1
        rules_total.update(rules)
        figures = check.get("figures", {})
        violations = figures.get("drc_violations", {}).get("value")
        stock = figures.get("drc_stock_markers", {}).get("value")
        if check["status"] != "pass" or violations != 0:
            failed.append(f"{label}: drc {check['status']} with {violations} markers outside the stock rules")
        print(f"{label:<12} {len(windows):>8} {len(new):>5} {len(covered):>8} {str(violations):>11} {str(stock):>7}  {check['status']}",
              flush=True)
        print(f"drc windows: {label} drew " + " ".join(f"{c},{r}" for c, r in sorted(windows)), flush=True)

    on_l = sum(in_l(c, r) for c, r in covered)
    total = sum(in_l(c, r) for c in range(COLUMNS) for r in range(ROWS))
    print(f"drc windows: {on_l} of {total} windows on the L checked ({100.0 * on_l / total:.1f}%)")
    missing = sorted((c, r) for c in range(COLUMNS) for r in range(ROWS) if in_l(c, r) and (c, r) not in covered)
    print("drc windows: not checked " + " ".join(f"{c},{r}" for c, r in missing))
    edges = [(c, r) for c, r in missing if r in (0, ROWS - 1)]
    print(f"drc windows: {len(edges)} of the not checked windows lie on the south or north edge row")
    if arguments.def_path:
        macros = macro_boxes(arguments.def_path, arguments.macro_lef)
        if not macros:
            failed.append(f"no macro of {arguments.macro_lef} in {arguments.def_path}")
        over = [window for window in missing if macro_share(*window, macros) >= 0.5]
        print(f"drc windows: {len(over)} of the {len(missing)} not checked windows lie at least half over an SRAM, "
              f"against {sum(macro_share(*window, macros) >= 0.5 for window in covered)} of the {len(covered)} checked")
    if arguments.earlier:
        print("drc windows: runs marked * come from " + ", ".join(arguments.earlier) + ", by the windows that they list")
    print("drc windows: markers by rule, these runs: " + ", ".join(f"{rule} {count}" for rule, count in sorted(rules_total.items())))
    if failed:
        print("drc windows: FAIL " + "; ".join(failed))
        sys.exit(1)
    print("drc windows: PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Obstruction cut-outs of the abstract

import argparse
import re
import sys

import outline

METALS = [f"M{level}" for level in range(1, 10)]
SUPPLY_USES = ("POWER", "GROUND")
EPSILON = 1e-4

# drawing layers of the kit's layer map
GDS_LAYERS = {"M5": (50, 0), "M6": (60, 0)}


def read_cutouts(settings_path):
    """Side and end clearance of each cut-out layer, {layer: (side, end)}, from the flow settings"""
    match = re.search(r"^set pin_cutouts \{(.*)\}\s*$", open(settings_path).read(), re.M)
    if not match:
        raise ValueError(f"no pin_cutouts in {settings_path}")
    cutouts = {layer: (float(side), float(end))
               for layer, side, end in re.findall(r"(\w+)\s+\{\s*([\d.]+)\s+([\d.]+)\s*\}", match.group(1))}
    if not cutouts:
        raise ValueError(f"pin_cutouts in {settings_path} names no layer")
    return cutouts


def read_abstract(path):
    """Signal pins {name: [(layer, box)]} and obstructions {layer: [box]} of the abstract"""
    pins = {}
    obstructions = {}
    pin = None
    use = "SIGNAL"
    section = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "PIN":
            pin, use, section = words[1], "SIGNAL", "pin"
            pins[pin] = []
        elif key == "USE" and section == "pin":
            use = words[1]
        elif key == "OBS":
            section = "obs"
        elif key == "END" and section == "pin" and len(words) == 2 and words[1] == pin:
            if use in SUPPLY_USES:
                del pins[pin]
            section = None
        elif key == "END" and section == "obs" and len(words) == 1:
            section = None
        elif key == "LAYER" and section:
            layer = words[1]
        elif key == "RECT" and section:
            try:
                box = tuple(float(word) for word in words[1:5])
            except ValueError:
                raise ValueError(f"unparsed RECT at line {number} of {path}")
            if len(box) != 4:
                raise ValueError(f"unparsed RECT at line {number} of {path}")
            if section == "pin":
                pins[pin].append((layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)
        elif key == "POLYGON" and section:
            raise ValueError(f"POLYGON at line {number} of {path}, only RECT is read")
    return pins, obstructions


def cutout(box, side, end):
    """Pin widened by side across its length and lengthened by end at both ends"""
    x0, y0, x1, y1 = box
    if x1 - x0 >= y1 - y0:
        return (x0 - end, y0 - side, x1 + end, y1 + side)
    return (x0 - side, y0 - end, x1 + side, y1 + end)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > EPSILON and min(a[3], b[3]) - max(a[1], b[1]) > EPSILON


def band_spans(boxes, y0, y1):
    spans = sorted((box[0], box[2]) for box in boxes if box[1] <= y0 + EPSILON and box[3] >= y1 - EPSILON)
    merged = []
    for start, stop in spans:
        if merged and start <= merged[-1][1] + EPSILON:
            merged[-1][1] = max(merged[-1][1], stop)
        else:
            merged.append([start, stop])
    return merged


def span_difference(spans, cuts):
    result = []
    for start, stop in spans:
        for cut_start, cut_stop in cuts:
            if cut_stop <= start or cut_start >= stop:
                continue
            if cut_start > start:
                result.append([start, cut_start])
            start = max(start, cut_stop)
        if stop - start > EPSILON:
            result.append([start, stop])
    return result


def length(spans):
    return sum(stop - start for start, stop in spans)


def cover_error(boxes, outline, holes):
    """Area of the L less the holes that the boxes leave open, area they cover beyond the L, and area they cover
    in the holes, um2"""
    ys = sorted({y for box in boxes + outline + holes for y in (box[1], box[3])})
    missing = 0.0
    beyond = 0.0
    inside = 0.0
    for y0, y1 in zip(ys, ys[1:]):
        if y1 - y0 < EPSILON:
            continue
        covered = band_spans(boxes, y0, y1)
        shape = band_spans(outline, y0, y1)
        wanted = span_difference(shape, band_spans(holes, y0, y1))
        missing += (y1 - y0) * length(span_difference(wanted, covered))
        beyond += (y1 - y0) * length(span_difference(covered, shape))
        inside += (y1 - y0) * length(span_difference(span_difference(covered, wanted), span_difference(covered, shape)))
    return missing, beyond, inside


def check_cutouts(lef_path, die, notch, cutouts, report=print, metal_in_cutouts=False):
    """Failures of the abstract's cut-outs: each signal pin's on its own layer, and the L covered elsewhere.
    With metal_in_cutouts, obstructions may stand in a cut-out, which check_clear then holds to the layout."""
    width, height = die
    notch_x, notch_y = notch
    outline = [(0.0, 0.0, width, notch_y), (0.0, notch_y, notch_x, height)]
    pins, obstructions = read_abstract(lef_path)
    failures = []

    # cut-out of every signal pin on its own layer
    holes = {layer: [] for layer in cutouts}
    blocked = []
    stray = []
    counts = {}
    for name, shapes in sorted(pins.items()):
        for layer, box in shapes:
            if layer not in cutouts:
                stray.append(f"{name} on {layer}")
                continue
            side, end = cutouts[layer]
            hole = cutout(box, side, end)
            holes[layer].append(hole)
            counts[layer] = counts.get(layer, 0) + 1
            if any(overlap(box, obstruction) for obstruction in obstructions.get(layer, [])):
                blocked.append(f"{name} {layer}")
    summary = ", ".join(f"{counts.get(layer, 0)} on {layer} ({side} um beside, {end} um beyond)"
                        for layer, (side, end) in sorted(cutouts.items()))
    ok = not blocked and not stray
    report(f"views: {'ok  ' if ok else 'FAIL'} cut-outs: {len(pins)} signal pins, {summary}"
           + (f"; {len(blocked)} pins under an obstruction of their layer: {', '.join(blocked[:4])}" if blocked else "")
           + (f"; {len(stray)} pins on a layer without cut-outs: {', '.join(stray[:4])}" if stray else ""))
    if blocked:
        failures.append(f"{len(blocked)} pins without their cut-out")
    if stray:
        failures.append(f"{len(stray)} pins on a layer without cut-outs")

    # obstructions cover the L on every metal, less the cut-outs on their layers
    for layer in METALS:
        boxes = obstructions.get(layer, [])
        missing, beyond, inside = cover_error(boxes, outline, holes.get(layer, []))
        ok = boxes and missing < 1e-4 and beyond < 1e-4 and (metal_in_cutouts or inside < 1e-4)
        report(f"views: {'ok  ' if ok else 'FAIL'} cover {layer}: {len(boxes)} obstructions, "
               f"{missing:.4f} um2 of the L left open, {beyond:.4f} um2 covered beyond the L, {inside:.4f} um2 in cut-outs")
        if not ok:
            failures.append(f"{layer} obstructions do not cover the L less the cut-outs")
    return failures


def foreign_metal(gds_path, lef_path, cutouts, layers):
    """{layer: [(pin, region)]} of the layout's metal in each pin's cut-out that does not touch the pin, by the GDS.
    Metal that touches the pin belongs to its net, because any other would be a short."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    scale = 1.0 / layout.dbu
    pins, _ = read_abstract(lef_path)
    found = {}
    for layer, (gds_layer, datatype) in sorted(layers.items()):
        if layer not in cutouts:
            continue
        index = layout.find_layer(gds_layer, datatype)
        if index is None:
            raise ValueError(f"no {layer} ({gds_layer}/{datatype}) in {gds_path}")
        side, end = cutouts[layer]
        found[layer] = []
        for name, shapes in sorted(pins.items()):
            for shape_layer, box in shapes:
                if shape_layer != layer:
                    continue
                hole = db.Box(*(round(value * scale) for value in cutout(box, side, end)))
                pin = db.Region(db.Box(*(round(value * scale) for value in box)))
                metal = db.Region(top.begin_shapes_rec_touching(index, hole)).merged()
                foreign = (metal - metal.interacting(pin)) & db.Region(hole)
                found[layer].append((name, hole, foreign))
    return found, layout.dbu


def restore(lef_path, gds_path, cutouts, layers, report=print):
    """Put obstructions back over the layout's metal of other nets in the cut-outs, on the 1 nm grid"""
    import math

    found, unit = foreign_metal(gds_path, lef_path, cutouts, layers)
    grid = round(0.001 / unit)
    rectangles = {}
    for layer, pins in found.items():
        for name, _, foreign in pins:
            for polygon in foreign.each_merged():
                box = polygon.bbox()
                rectangles.setdefault(layer, []).append(
                    (math.floor(box.left / grid) * 0.001, math.floor(box.bottom / grid) * 0.001,
                     math.ceil(box.right / grid) * 0.001, math.ceil(box.top / grid) * 0.001))
    lines = open(lef_path).read().split("\n")
    result = []
    section = None
    for line in lines:
        result.append(line)
        words = line.replace(";", " ").split()
        if words[:1] == ["OBS"]:
            section = "obs"
        elif section == "obs" and words[:1] == ["END"]:
            section = None
        elif section == "obs" and words[:1] == ["LAYER"] and words[1] in rectangles:
            result += [f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in rectangles.pop(words[1])]
    if rectangles:
        raise ValueError(f"no OBS LAYER section for {', '.join(rectangles)} in {lef_path}")
    with open(lef_path, "w") as handle:
        handle.write("\n".join(result))
    for layer, pins in found.items():
        count = sum(1 for _, _, foreign in pins if not foreign.is_empty())
        report(f"views: {layer}: obstructions put back over metal of another net in {count} of {len(pins)} cut-outs")


def check_clear(gds_path, lef_path, cutouts, layers, report=print):
    """Failures where a cut-out leaves metal of another net open, or blocks more than that metal"""
    import klayout.db as db

    found, unit = foreign_metal(gds_path, lef_path, cutouts, layers)
    scale = 1.0 / unit
    _, obstructions = read_abstract(lef_path)
    tolerance = round(0.001 * scale)
    failures = []
    for layer, pins in sorted(found.items()):
        blocks = db.Region()
        for box in obstructions.get(layer, []):
            blocks.insert(db.Box(*(round(value * scale) for value in box)))
        open_metal = []
        extra = []
        covered = 0
        for name, hole, foreign in pins:
            inside = blocks & db.Region(hole)
            if not (foreign - inside).sized(-tolerance).is_empty():
                open_metal.append(name)
            elif not foreign.is_empty():
                covered += 1
            if not (inside - foreign.sized(tolerance)).sized(-tolerance).is_empty():
                extra.append(name)
        ok = pins and not open_metal and not extra
        report(f"views: {'ok  ' if ok else 'FAIL'} clear {layer}: {len(pins)} cut-outs, {covered} with metal of another net "
               f"under an obstruction, {len(open_metal)} with it open, {len(extra)} blocked beyond it"
               + (": open " + ", ".join(open_metal[:4]) if open_metal else "")
               + (": blocked " + ", ".join(extra[:4]) if extra else ""))
        if not pins:
            failures.append(f"no {layer} pin to check")
        if open_metal:
            failures.append(f"{len(open_metal)} {layer} cut-outs over open metal of another net")
        if extra:
            failures.append(f"{len(extra)} {layer} cut-outs blocked beyond the layout's metal")
    return failures


def pair(text):
    first, second = (float(value) for value in text.split(","))
    return first, second


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    width, height, notch_x, notch_y = outline.outline()
    parser.add_argument("--die", type=pair, default=(width, height), help="width,height in um")
    parser.add_argument("--notch", type=pair, default=(notch_x, notch_y), help="notch corner x,y in um")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--gds", help="layout whose metal of other nets the cut-outs must keep under obstructions")
    parser.add_argument("--restore", action="store_true", help="put the obstructions back over that metal first")
    arguments = parser.parse_args()

    try:
        cutouts = read_cutouts(arguments.settings)
        print(f"views: cut-outs of {arguments.lef} against the L {arguments.die[0]} x {arguments.die[1]} um "
              f"with the notch from {arguments.notch}", flush=True)
        if arguments.restore:
            restore(arguments.lef, arguments.gds, cutouts, GDS_LAYERS, report=lambda line: print(line, flush=True))
        failures = check_cutouts(arguments.lef, arguments.die, arguments.notch, cutouts,
                                 report=lambda line: print(line, flush=True), metal_in_cutouts=bool(arguments.gds))
        if arguments.gds:
            failures += check_clear(arguments.gds, arguments.lef, cutouts, GDS_LAYERS,
                                    report=lambda line: print(line, flush=True))
    except (OSError, ValueError, IndexError) as error:
        print(f"views: FAIL could not check the cut-outs: {error}", flush=True)
        sys.exit(1)
    if failures:
        print(f"views: FAIL {'; '.join(failures)}", flush=True)
        sys.exit(1)
    print("views: PASS", flush=True)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# GDS and abstract read-back

import argparse
import collections
import math
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
RELATIVE = 1e-9

failures = []


def progress(message):
    print(f"gds: {message}", flush=True)


def verdict(name, ok, detail, reason=""):
    progress(f"{'ok  ' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(f"{name} ({reason})" if reason else name)


def nanometres(value):
    return f"{value:.4g}"


def plural(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def read_def(path):
    design = {"units": None, "outline": None, "masters": collections.Counter(), "declared": None}
    area = None
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if inside:
                if words[:2] == ["END", "COMPONENTS"]:
                    break
                if words and words[0] == "-":
                    if len(words) < 3:
                        raise ValueError(f"{path}:{number}: component without a master")
                    design["masters"][words[2]] += 1
                continue
            if area is not None:
                area += line
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                area = line
            elif words[:1] == ["COMPONENTS"]:
                design["declared"] = int(words[1])
                inside = True
            if area is not None and ";" in area:
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                design["outline"] = points
                area = None
    return design


def read_abstract(path, top):
    """Pins' port shapes and obstructions of MACRO top, in microns before the ORIGIN shift"""
    text = re.sub(r"#[^\n]*", "", open(path).read())
    tokens = text.replace(";", " ; ").split()
    abstract = {"found": False, "closed": False, "size": None, "origin": (0.0, 0.0), "shapes": [], "unmeasured": [], "pins": 0}
    macro = pin = section = layer = None
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "MACRO":
            macro = tokens[index + 1]
            abstract["found"] |= macro == top
            index += 2
        elif word == "PIN" and macro:
            pin = tokens[index + 1]
            abstract["pins"] += macro == top
            index += 2
        elif word in ("PORT", "OBS") and macro:
            section = "OBS" if word == "OBS" else pin
            layer = None
            index += 1
        elif word == "END":
            if section:
                section = None
                index += 1
            else:
                if tokens[index + 1] == macro:
                    abstract["closed"] |= macro == top
                    macro = None
                elif tokens[index + 1] == pin:
                    pin = None
                index += 2
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            index += 1
        else:
            try:
                end = tokens.index(";", index)
            except ValueError:
                raise ValueError(f"{path}: {word} without a closing ';'") from None
            words = tokens[index:end]
            index = end + 1
            if macro != top:
                continue
            if word == "SIZE":
                abstract["size"] = (float(words[1]), float(words[3]))
            elif word == "ORIGIN":
                abstract["origin"] = (float(words[1]), float(words[2]))
            elif section and word == "LAYER":
                layer = words[1]
            elif section and word in ("RECT", "POLYGON") and "ITERATE" not in words:
                words = words[3:] if words[1] == "MASK" else words[1:]
                numbers = [float(value) for value in words]
                points = list(zip(numbers[0::2], numbers[1::2]))
                if word == "RECT":
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                abstract["shapes"].append((section, layer, points))
            elif section and word in ("RECT", "POLYGON", "PATH", "VIA"):
                abstract["unmeasured"].append(f"{section} {layer} {' '.join(words)}")
    return abstract


def read_gds_units(path):
    """The UNITS record: database unit in user units and in metres"""
    with open(path, "rb") as handle:
        while True:
            header = handle.read(4)
            if len(header) < 4:
                raise ValueError(f"{path}: no UNITS record")
            length = int.from_bytes(header[:2], "big")
            record = header[2]
            if record == 0x05 or length < 4:
                raise ValueError(f"{path}: no UNITS record before the first structure")
            data = handle.read(length - 4)
            if record == 0x03:
                return tuple(gds_real(data[offset:offset + 8]) for offset in (0, 8))


def gds_real(data):
    value = int.from_bytes(data, "big")
    sign = -1.0 if value >> 63 else 1.0
    exponent = (value >> 56) & 0x7F
    mantissa = value & ((1 << 56) - 1)
    return sign * mantissa / (1 << 56) * 16.0 ** (exponent - 64)


def read_layer_names(path):
    names = {}
    if not path:
        return names
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = re.match(r"(\d+)/(\d+)", properties.findtext("source") or "")
        if source:
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name).strip()
            names[(int(source.group(1)), int(source.group(2)))] = label
    return names


class Outline:
    """The die outline in integer coordinates, with the distance of a point outside it"""

    def __init__(self, points):
        self.polygon = db.Polygon([db.Point(x, y) for x, y in points])
        self.region = db.Region(self.polygon)
        self.box = self.polygon.bbox()
        self.edges = list(self.polygon.each_edge())
        holes = list((db.Region(self.box) - self.region).each())
        self.holes = [hole.bbox() for hole in holes] if all(hole.is_box() for hole in holes) else None

    def distance(self, point):
        if self.polygon.inside(point):
            return 0.0
        return min(segment_distance(point, edge) for edge in self.edges)

    def point_overhang(self, point):
        distance = self.distance(point)
        return distance if distance > 0 else None

    def box_overhang(self, box):
        """Largest distance of the box past the outline, None when it lies inside"""
        if self.holes is None:
            return self.polygon_overhang(db.Polygon(box))
        if box.inside(self.box) and not any(box.overlaps(hole) for hole in self.holes):
            return None
        corners = (box.p1, box.p2, db.Point(box.left, box.top), db.Point(box.right, box.bottom))
        return max(self.distance(corner) for corner in corners) or self.polygon_overhang(db.Polygon(box))

    def edges_crossed(self, box):
        crossed = [edge for edge, past in (("south", box.bottom < self.box.bottom), ("north", box.top > self.box.top),
                                           ("west", box.left < self.box.left), ("east", box.right > self.box.right)) if past]
        if any(box.overlaps(hole) for hole in self.holes or []):
            crossed.append("notch")
        return crossed

    def polygon_overhang(self, polygon):
        pieces = db.Region(polygon) - self.region
        if pieces.is_empty():
            return None
        return max(self.distance(point) for piece in pieces.each() for point in piece.each_point_hull())


def segment_distance(point, edge):
    x, y = point.x, point.y
    x0, y0, x1, y1 = edge.p1.x, edge.p1.y, edge.p2.x, edge.p2.y
    dx, dy = x1 - x0, y1 - y0
    length = dx * dx + dy * dy
    share = 0.0 if length == 0 else max(0.0, min(1.0, ((x - x0) * dx + (y - y0) * dy) / length))
    return math.hypot(x - x0 - share * dx, y - y0 - share * dy)


def scaled_outline(points, scale):
    scaled = [(x * scale, y * scale) for x, y in points]
    exact = all(abs(value - round(value)) < 1e-6 for point in scaled for value in point)
    return [(round(x), round(y)) for x, y in scaled], exact


def check_units(gds, units, database_unit):
    user, metres = read_gds_units(gds)
    expected_user = database_unit or 1.0 / units
    expected_metres = expected_user * 1e-6
    user_unit = metres / user if user else 0.0
    ok = math.isclose(user, expected_user, rel_tol=RELATIVE) and math.isclose(metres, expected_metres, rel_tol=RELATIVE)
    verdict("units", ok,
            f"database unit {nanometres(metres * 1e9)} nm ({user:g} user units), user unit {user_unit * 1e6:g} um; "
            f"expected {nanometres(expected_metres * 1e9)} nm ({expected_user:g} user units) and 1 um"
            + ("" if database_unit else f" from the DEF's {units} per um"),
            f"database unit {nanometres(metres * 1e9)} nm")


def check_top(layout, top_name):
    tops = [cell.name for cell in layout.top_cells()]
    ok = tops == [top_name]
    verdict("top cell", ok, f"top cells {', '.join(tops) or 'none'}, expected {top_name} alone",
            f"top cells {', '.join(tops) or 'none'}")
    if layout.has_cell(top_name):
        return layout.cell(top_name)
    if len(tops) == 1:
        progress(f"checking the rest on {tops[0]}")
        return layout.cell(tops[0])
    return None


def check_outline(layout, top, outline, layer_names):
    dbu = layout.dbu
    box = top.bbox()
    verdict("bounding box", box == outline.box,
            f"{box.to_dtype(dbu)} against the outline's {outline.box.to_dtype(dbu)} um",
            f"{box.to_dtype(dbu)} um")

    # walk every shape that touches the outside of the outline, at any depth
    margin = max(box.width(), box.height(), outline.box.width()) + 1
    outside = db.Region(outline.box.enlarged(margin, margin) + box) - outline.region
    layers = list(layout.layer_indexes())
    shapes = db.RecursiveShapeIterator(layout, top, layers, outside, False)
    found = {}
    candidates = 0
    while not shapes.at_end():
        candidates += 1
        shape = shapes.shape()
        transform = shapes.trans()
        if shape.is_text():
            overhang = outline.point_overhang((transform * shape.bbox()).p1)
        elif shape.polygon is not None and not shape.is_box():
            overhang = outline.polygon_overhang(transform * shape.polygon)
        else:
            overhang = outline.box_overhang(transform * shape.bbox())
        if overhang is not None:
            record = found.setdefault(shapes.layer(), {"count": 0, "labels": 0, "worst": 0.0,
                                                       "cells": collections.Counter(), "edges": collections.Counter()})
            record["count"] += 1
            record["edges"].update(outline.edges_crossed(transform * shape.bbox()))
            record["labels"] += shape.is_text()
            record["worst"] = max(record["worst"], overhang)
            record["cells"][shapes.cell().name] += 1
        shapes.next()

    # report each layer past the outline
    def label(index):
        info = layout.get_info(index)
        name = layer_names.get((info.layer, info.datatype))
        return f"{name} {info.layer}/{info.datatype}" if name else f"{info.layer}/{info.datatype}"

    def order(index):
        info = layout.get_info(index)
        return info.layer, info.datatype

    lines = []
    for index in sorted(found, key=order):
        record = found[index]
        cells = record["cells"].most_common()
        where = ", ".join(f"{'top' if name == top.name else name} {count}" for name, count in cells[:3])
        if len(cells) > 3:
            where += f" and {len(cells) - 3} more cells"
        labels = f" ({record['labels']} label{'s' if record['labels'] > 1 else ''})" if record["labels"] else ""
        edges = ", ".join(f"{edge} {count}" for edge, count in record["edges"].most_common())
        lines.append(f"{label(index)}: {plural(record['count'], 'shape')}{labels} past the L by up to "
                     f"{nanometres(record['worst'] * dbu * 1000)} nm ({edges}), in {where}")
    reason = f"{plural(len(found), 'layer')} past the L: " + ", ".join(
        "{}/{} {} nm".format(*order(index), nanometres(found[index]["worst"] * dbu * 1000)) for index in sorted(found, key=order))
    verdict("outline", not found,
            f"{len(layers)} layers, {candidates} shapes on or past the outline's edges, {plural(len(found), 'layer')} past it",
            reason)
    for line in lines:
        progress(f"  {line}")


def placements(layout, top):
    """Instances of each cell in the top cell's tree, arrays counted member by member"""
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        multiple = counts[index]
        if not multiple:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += multiple * instance.size()
    del counts[top.cell_index()]
    return collections.Counter({layout.cell(index).name: count for index, count in counts.items() if count})


def check_instances(layout, placed, masters):
    # Take a cell that the DEF does not name for a routing via when it is a leaf named VIA_, as the DEF reader names them.
    vias = {name: count for name, count in placed.items()
            if name not in masters and name.startswith("VIA_") and layout.cell(name).child_cells() == 0}
    cells = collections.Counter({name: count for name, count in placed.items() if name not in vias})
    differ = [(name, masters[name], cells[name]) for name in sorted(set(masters) | set(cells))
              if masters[name] != cells[name]]
    physical = sum(count for name, count in masters.items() if PHYSICAL.match(name))
    summary = f"{len(differ)} master differs" if len(differ) == 1 else f"{len(differ)} masters differ"
    detail = (f"{sum(masters.values())} components of {len(masters)} masters in the DEF ({physical} fill, tap and decap), "
              f"{sum(cells.values())} instances of {len(cells)} cells in the GDS, "
              f"besides {sum(vias.values())} of {len(vias)} via cells; {summary}")
    if differ:
        detail += ": " + ", ".join(f"{name} {expected} in the DEF, {count} in the GDS" for name, expected, count in differ[:6])
    verdict("instances", not differ, detail, summary)


def check_srams(layout, placed, masters, srams):
    wrong = []
    notes = []
    for name in srams:
        expected = masters.get(name, 0)
        count = placed.get(name, 0)
        variants = sorted(other for other in placed if other != name and other.lower().startswith(name.lower()))
        empty = layout.has_cell(name) and layout.cell(name).is_empty()
        notes.append(f"{name} {count} of {expected}{', empty' if empty else ''}")
        if expected == 0:
            wrong.append(f"the DEF places no {name}")
        if count != expected:
            wrong.append(f"{name} {count} in the GDS, {expected} in the DEF")
        if variants:
            wrong.append(f"{name} also as {', '.join(variants)}")
    verdict("srams", not wrong, ", ".join(notes) + ("; " + "; ".join(wrong) if wrong else ""), "; ".join(wrong))


def check_abstract(path, top, outline, units):
    abstract = read_abstract(path, top)
    if not abstract["found"] or not abstract["closed"]:
        verdict("abstract", False, f"no complete MACRO {top} in {path}", f"no complete MACRO {top}")
        return
    origin = abstract["origin"]
    offenders = {}
    for owner, layer, points in abstract["shapes"]:
        polygon = db.Polygon([db.Point(round((x + origin[0]) * units), round((y + origin[1]) * units)) for x, y in points])
        overhang = outline.box_overhang(polygon.bbox()) if polygon.is_box() else outline.polygon_overhang(polygon)
        if overhang is not None:
            record = offenders.setdefault((owner, layer), [0, 0.0])
            record[0] += 1
            record[1] = max(record[1], overhang)
    size = abstract["size"]
    obstructions = sum(owner == "OBS" for owner, _, _ in abstract["shapes"])
    detail = (f"SIZE {size[0]:g} x {size[1]:g}, ORIGIN {origin[0]:g} {origin[1]:g}, " if size else "no SIZE, ") + \
        f"{abstract['pins']} pins with {len(abstract['shapes']) - obstructions} port shapes, {obstructions} obstructions, " \
        f"{sum(number for number, _ in offenders.values())} past the L"
    if abstract["unmeasured"]:
        detail += f", {len(abstract['unmeasured'])} shapes not measured ({abstract['unmeasured'][0]})"
    ok = not offenders and not abstract["unmeasured"]
    reason = ", ".join(f"{owner} {layer} {plural(number, 'shape')} by {nanometres(worst * 1000 / units)} nm"
                       for (owner, layer), (number, worst) in offenders.items())
    verdict("abstract", ok, detail, reason or f"{len(abstract['unmeasured'])} shapes not measured")
    for (owner, layer), (number, worst) in offenders.items():
        progress(f"  {owner} {layer}: {plural(number, 'shape')} past the L by up to {nanometres(worst * 1000 / units)} nm")


def run(arguments):
    started = time.time()
    srams = [name for name in arguments.sram_masters.split(",") if name]

    progress(f"reading {arguments.def_file}")
    design = read_def(arguments.def_file)
    if not design["units"] or not design["outline"] or design["declared"] is None:
        raise ValueError(f"{arguments.def_file}: no UNITS, DIEAREA or COMPONENTS")
    masters = design["masters"]
    if sum(masters.values()) != design["declared"]:
        raise ValueError(f"{arguments.def_file}: {sum(masters.values())} components read, {design['declared']} declared")
    units = design["units"]
    die = [(x / units, y / units) for x, y in design["outline"]]
    progress(f"die outline {' '.join(f'({x:g} {y:g})' for x, y in die)} um, {design['declared']} components")

    # compare the stream's units with the DEF's
    check_units(arguments.gds, units, arguments.database_unit)

    # hold the abstract against the outline
    progress(f"reading {arguments.lef}")
    check_abstract(arguments.lef, arguments.top, Outline(design["outline"]), units)

    # read the stream
    progress(f"reading {arguments.gds}")
    layout = db.Layout()
    layout.read(arguments.gds)
    progress(f"{layout.cells()} cells, {len(list(layout.layer_indexes()))} layers, database unit {layout.dbu:g} um, "
             f"read in {time.time() - started:.1f} s")
    top = check_top(layout, arguments.top)
    if top is None:
        verdict("layout", False, "no single top cell to check the outline and instances on", "not checked")
    else:
        points, exact = scaled_outline(design["outline"], 1.0 / (units * layout.dbu))
        if not exact:
            verdict("grid", False, f"the die outline is off the GDS grid of {layout.dbu:g} um", "outline off the grid")
        check_outline(layout, top, Outline(points), read_layer_names(arguments.layer_properties))
        placed = placements(layout, top)
        check_instances(layout, placed, masters)
        check_srams(layout, placed, masters, srams)
    progress(f"checked in {time.time() - started:.1f} s")


def main():
    parser = argparse.ArgumentParser(description="Check a GDS and its abstract against the final DEF.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sram-masters", default="fakeram_256x64,fakeram_256x128")
    parser.add_argument("--layer-properties", help="KLayout layer properties (.lyp) that name the layers")
    parser.add_argument("--database-unit", type=float, help="expected database unit in um, by default the DEF's")
    arguments = parser.parse_args()

    # A check that stops half way must fail, so every error ends in a FAIL line.
    try:
        run(arguments)
    except Exception as error:
        failures.append(f"could not run: {error}")
    if failures:
        print(f"gds: FAIL {'; '.join(failures)}", flush=True)
        sys.exit(1)
    print("gds: PASS", flush=True)


if __name__ == "__main__":
    main()

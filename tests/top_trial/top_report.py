#!/usr/bin/env python3
# Routing trial report

import argparse
import re
import sys
from collections import Counter, defaultdict

EPSILON = 1e-6
SUPPLY_USES = ("POWER", "GROUND")


def fail(message):
    print(f"top trial: FAIL {message}", flush=True)
    sys.exit(1)


def read_lef(path, library):
    """Layer widths, vias {name: [(layer, box)]} and macros {name: {pin: [(layer, box)]}} into library"""
    section = None
    name = None
    pin = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "LAYER" and section is None and len(words) == 2:
            section, name = "layer", words[1]
        elif key == "VIA" and section is None and len(words) >= 2:
            section, name = "via", words[1]
            library["vias"][name] = []
        elif key == "MACRO" and section is None:
            section, name = "macro", words[1]
            library["macros"][name] = {}
        elif key == "END" and len(words) == 2 and section and words[1] == name:
            section = None
        elif section == "layer" and key == "WIDTH":
            library["widths"][name] = float(words[1])
        elif section == "via" and key == "LAYER":
            layer = words[1]
        elif section == "via" and key == "RECT":
            library["vias"][name].append((layer, tuple(float(word) for word in words[1:5])))
        elif section == "macro" and key == "PIN":
            pin = words[1]
            library["macros"][name][pin] = []
        elif section == "macro" and key == "OBS":
            pin = None
        elif section == "macro" and key == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif section == "macro" and pin and key == "LAYER":
            layer = words[1]
        elif section == "macro" and pin and key == "RECT":
            library["macros"][name][pin].append((layer, tuple(float(word) for word in words[1:5])))


def def_sections(path):
    """Statements of each DEF section, split at ';'"""
    sections = {}
    current = None
    buffer = []
    header = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS"):
                current = words[0]
                sections[current] = []
                buffer = []
            elif words[0] == "UNITS":
                header["units"] = float(words[3])
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == current:
            current = None
            continue
        buffer.extend(line.replace(";", " ; ").split())
        while ";" in buffer:
            index = buffer.index(";")
            sections[current].append(buffer[:index])
            buffer = buffer[index + 1:]
    if "units" not in header:
        fail(f"no UNITS in {path}")
    return header["units"], sections


def def_vias(statements, units, library):
    """Vias of the DEF, as their metal rects or, for rule vias, their metal layers"""
    for words in statements:
        name = words[1]
        shapes = []
        index = 2
        while index < len(words):
            if words[index] == "RECT":
                layer = words[index + 1]
                numbers = [float(word) / units for word in words[index + 2:index + 10] if word not in "()"]
                shapes.append((layer, tuple(numbers[:4])))
                index += 8
            elif words[index] == "LAYERS":
                for layer in (words[index + 1], words[index + 3]):
                    shapes.append((layer, (0.0, 0.0, 0.0, 0.0)))
                index += 4
            else:
                index += 1
        library["vias"][name] = shapes


def routed_shapes(words, units, library):
    """Wire rects and via shapes of one net's routing, as [(layer, box)]"""
    shapes = []
    layer = None
    width = 0.0
    point = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            width = library["widths"].get(layer, 0.0)
            point = None
            index += 2
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = point[0] if values[0] == "*" else float(values[0]) / units
            y = point[1] if values[1] == "*" else float(values[1]) / units
            extension = float(values[2]) / units if len(values) > 2 else width / 2
            if point is not None:
                x0, x1 = sorted((point[0], x))
                y0, y1 = sorted((point[1], y))
                half = width / 2
                if x0 == x1:
                    shapes.append((layer, (x0 - half, y0 - extension, x1 + half, y1 + extension)))
                else:
                    shapes.append((layer, (x0 - extension, y0 - half, x1 + extension, y1 + half)))
            point = (x, y)
            index = close + 1
            continue
        if word == "RECT" and point is not None:
            values = [float(value) / units for value in words[index + 1:index + 9] if value not in "()"]
            shapes.append((layer, (point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3])))
            index += 9
            continue
        if word in library["vias"] and point is not None:
            for via_layer, (x0, y0, x1, y1) in library["vias"][word]:
                shapes.append((via_layer, (point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1)))
            index += 1
            continue
        index += 1
    return shapes


def touching(a, b):
    return a[0] <= b[2] + EPSILON and b[0] <= a[2] + EPSILON and a[1] <= b[3] + EPSILON and b[1] <= a[3] + EPSILON


def connected_terminals(terminals, wires):
    """Terminals joined to the first by metal, on one layer or through a via's layers"""
    shapes = []
    owner = []
    for number, terminal_shapes in enumerate(terminals):
        for shape in terminal_shapes:
            shapes.append(shape)
            owner.append(number)
    for shape in wires:
        shapes.append(shape)
        owner.append(None)
    parent = list(range(len(shapes)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for first in range(len(shapes)):
        for second in range(first + 1, len(shapes)):
            if shapes[first][0] == shapes[second][0] and touching(shapes[first][1], shapes[second][1]):
                parent[root(first)] = root(second)

    # join the terminals' own shapes and the layers of each via
    for number in range(len(terminals)):
        members = [index for index, item in enumerate(owner) if item == number]
        for index in members[1:]:
            parent[root(index)] = root(members[0])
    groups = defaultdict(set)
    for index, item in enumerate(owner):
        if item is not None:
            groups[root(index)].add(item)
    return groups


def read_markers(path):
    markers = []
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines):
        match = re.search(r"violation type: (.+)", line)
        if not match:
            continue
        sources = lines[index + 1].split("srcs:")[-1].split() if index + 1 < len(lines) else []
        place = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", lines[index + 2])
        if not place:
            fail(f"unparsed marker at line {index + 3} of {path}")
        box = tuple(float(place.group(number)) for number in range(1, 5))
        markers.append({"type": match.group(1).strip().replace(" ", ""), "layer": place.group(5), "box": box, "sources": sources})
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="tech LEF first, then the abstracts")
    parser.add_argument("--markers", required=True, help="detailed router's report")
    parser.add_argument("--notch-markers", required=True, help="checker's report of the notch region")
    parser.add_argument("--die-markers", required=True, help="checker's report of the whole die")
    parser.add_argument("--log", required=True, help="log of the routing run")
    parser.add_argument("--table", help="file for the results table")
    args = parser.parse_args()

    library = {"widths": {}, "vias": {}, "macros": {}}
    for path in args.lef:
        read_lef(path, library)
    units, sections = def_sections(args.def_file)
    def_vias(sections.get("VIAS", []), units, library)
    print(f"top trial: read {args.def_file}", flush=True)

    # placed instances and top ports
    placed = {}
    for words in sections.get("COMPONENTS", []):
        if "(" not in words:
            fail(f"component {words[1]} is not placed")
        at = words.index("(")
        orient = words[at + 4]
        if orient != "N":
            fail(f"component {words[1]} in orientation {orient}, only R0 is read")
        placed[words[1]] = (words[2], float(words[at + 1]) / units, float(words[at + 2]) / units)
    ports = defaultdict(list)
    for words in sections.get("PINS", []):
        name = words[1]
        layer = None
        low = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
                low = [float(value) / units for value in (words[index + 3], words[index + 4], words[index + 7], words[index + 8])]
            if word in ("PLACED", "FIXED") and low is not None:
                x, y = float(words[index + 2]) / units, float(words[index + 3]) / units
                ports[name].append((layer, (x + low[0], y + low[1], x + low[2], y + low[3])))
                low = None

    # top straps over the block's M9 supply straps, of the same net
    straps = defaultdict(list)
    for words in sections.get("SPECIALNETS", []):
        name = words[1]
        layer = None
        width = 0.0
        point = None
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED"):
                layer, width, point = words[index + 1], float(words[index + 2]) / units, None
            elif word == "(" and layer:
                x = point[0] if words[index + 1] == "*" else float(words[index + 1]) / units
                y = point[1] if words[index + 2] == "*" else float(words[index + 2]) / units
                if point is not None:
                    x0, x1 = sorted((point[0], x))
                    y0, y1 = sorted((point[1], y))
                    half = width / 2
                    box = (x0 - half, y0, x1 + half, y1) if x0 == x1 else (x0, y0 - half, x1, y1 + half)
                    straps[name].append((layer, box))
                point = (x, y)
    master, block_x, block_y = placed["u_asu"]
    landed = 0
    faults = []
    for supply in ("VDD", "VSS"):
        for layer, box in library["macros"][master].get(supply, []):
            if layer != "M9":
                continue
            shape = (box[0] + block_x, box[1] + block_y, box[2] + block_x, box[3] + block_y)
            over = [net for net, shapes in straps.items() for strap_layer, strap in shapes
                    if strap_layer == "M9" and strap[0] < shape[2] and shape[0] < strap[2] and strap[1] < shape[3] and shape[1] < strap[3]]
            covered = any(strap_layer == "M9" and strap[0] <= shape[0] + EPSILON and strap[2] >= shape[2] - EPSILON
                          and strap[1] <= shape[1] + EPSILON and strap[3] >= shape[3] - EPSILON
                          for strap_layer, strap in straps.get(supply, []))
            if covered and set(over) == {supply}:
                landed += 1
            else:
                faults.append(f"{supply} strap at x {shape[0]:.3f}: covered {covered}, crossed by {sorted(set(over))}")
    supply_pins = {name: len(ports.get(name, [])) for name in ("VDD", "VSS")}
    print(f"top trial: {landed} of the block's M9 supply straps under a top strap of their own net, "
          f"top supply pins VDD {supply_pins['VDD']}, VSS {supply_pins['VSS']}", flush=True)
    for fault in faults[:10]:
        print(f"top trial:   {fault}", flush=True)
    if not landed or not all(supply_pins.values()):
        faults.append("no supply straps or pins")

    # nets, their terminals and routing
    rows = []
    unreached = []
    aligned = 0
    port_count = 0
    for words in sections.get("NETS", []):
        name = words[1]
        terminals = []
        labels = []
        index = 2
        while index < len(words) and words[index] == "(":
            owner, pin = words[index + 1], words[index + 2]
            if owner == "PIN":
                shapes = ports.get(pin, [])
            else:
                master, x, y = placed[owner]
                shapes = [(layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y))
                          for layer, box in library["macros"][master].get(pin, [])]
            if not shapes:
                fail(f"no shape for terminal {owner} {pin} of net {name}")
            terminals.append(shapes)
            labels.append(f"{owner}/{pin}")
            index += 4
        wires = routed_shapes(words[index:], units, library)

        # port on the block pin's layer and track
        if len(terminals) == 2 and words[3] == "PIN":
            port_count += 1
            (port_layer, port), (pin_layer, pin) = terminals[0][0], terminals[1][0]
            across = 1 if port[0] < EPSILON else 0
            if port_layer == pin_layer and abs(port[across] + port[across + 2] - pin[across] - pin[across + 2]) < EPSILON:
                aligned += 1
        groups = connected_terminals(terminals, wires)
        whole = any(len(group) == len(terminals) for group in groups.values())
        reached = len(terminals) if whole else 0
        if not whole:
            unreached.extend(labels)
        wire_length = sum(max(box[2] - box[0], box[3] - box[1]) for layer, box in wires)
        rows.append((name, len(terminals), reached, len(wires), wire_length))
    nets = len(rows)
    pins = sum(row[1] for row in rows)
    reached = sum(row[2] for row in rows)
    unwired = sum(1 for row in rows if row[3] == 0)
    print(f"top trial: {nets} signal nets, {pins} pins, {reached} reached, {unwired} nets joined by abutment alone", flush=True)
    print(f"top trial: {aligned} of {port_count} ports on the layer and track of their block pin", flush=True)
    for label in unreached[:20]:
        print(f"top trial:   not reached {label}", flush=True)

    # router markers by type and layer, and those on the notch edges
    if "u_setup" not in placed:
        fail("no stand-in u_setup in the layout")
    notch_x, notch_y = placed["u_setup"][1:]
    markers = read_markers(args.markers)
    checked = read_markers(args.notch_markers)
    die_checked = read_markers(args.die_markers)

    def on_notch_edge(box):
        return (abs(box[0] - notch_x) < 0.01 and abs(box[2] - notch_x) < 0.01 and box[1] >= notch_y - 0.01) \
            or (abs(box[1] - notch_y) < 0.01 and abs(box[3] - notch_y) < 0.01 and box[0] >= notch_x - 0.01)

    def kind(marker):
        against = "obstruction" if any(source.startswith("inst:") or "obstruction" in source for source in marker["sources"]) else "wire"
        return (marker["type"], marker["layer"], against)

    by_kind = Counter(kind(marker) for marker in markers)
    edge = Counter(kind(marker) for marker in markers if on_notch_edge(marker["box"]))
    checked_edge = Counter(kind(marker) for marker in checked if on_notch_edge(marker["box"]))
    print(f"top trial: router markers {len(markers)}, {sum(edge.values())} on the notch edges", flush=True)
    for (rule, layer, against), count in sorted(by_kind.items()):
        boxes = [marker["box"] for marker in markers if kind(marker) == (rule, layer, against)]
        span = (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))
        print(f"top trial:   {rule} {layer} against {against}: {count}, within ({span[0]:.3f}, {span[1]:.3f}) - ({span[2]:.3f}, {span[3]:.3f})", flush=True)
        for box in boxes[:3]:
            print(f"top trial:     at ({box[0]:.3f}, {box[1]:.3f}) - ({box[2]:.3f}, {box[3]:.3f})", flush=True)
    print(f"top trial: checker markers in the notch region {len(checked)}, {sum(checked_edge.values())} on the notch edges", flush=True)
    for (rule, layer, against), count in sorted(Counter(kind(marker) for marker in checked).items()):
        print(f"top trial:   {rule} {layer} against {against}: {count}", flush=True)

    print(f"top trial: checker markers over the die {len(die_checked)}", flush=True)
    for (rule, layer, against), count in sorted(Counter(kind(marker) for marker in die_checked).items()):
        print(f"top trial:   {rule} {layer} against {against}: {count}", flush=True)

    # pins the router found no way into
    access = [line.strip() for line in open(args.log) if re.search(r"access", line, re.I) and re.search(r"\b(DRT|GRT)-\d+", line)]
    print(f"top trial: router messages on pin access {len(access)}", flush=True)
    for line in access[:20]:
        print(f"top trial:   {line}", flush=True)

    if args.table:
        with open(args.table, "w") as handle:
            handle.write(f"nets {nets}\npins {pins}\nreached {reached}\nabutted_nets {unwired}\nmarkers {len(markers)}\n")
            handle.write(f"notch_edge_markers {sum(edge.values())}\nchecker_notch_edge_markers {sum(checked_edge.values())}\n")
            handle.write(f"checker_die_markers {len(die_checked)}\n")
            handle.write(f"access_messages {len(access)}\nsupply_straps_landed {landed}\nsupply_faults {len(faults)}\n")
            for (rule, layer, against), count in sorted(by_kind.items()):
                handle.write(f"marker {rule} {layer} {against} {count}\n")

    if reached == pins and not markers and not die_checked and not access and not faults:
        print("top trial: PASS", flush=True)
    else:
        fail(f"{pins - reached} of {pins} pins not reached, {len(markers)} router markers, {len(die_checked)} checker markers, "
             f"{len(access)} access messages, "
             f"{len(faults)} supply faults")


if __name__ == "__main__":
    main()

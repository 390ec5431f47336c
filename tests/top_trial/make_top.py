#!/usr/bin/env python3
# Top of the routing trial

import argparse
import os
import re
import sys

BLOCK = "fowey_asu"
SETUP = "position_setup_stub"
SUPPLY_USES = ("POWER", "GROUND")
EPSILON = 1e-6


def read_block(path):
    """SIZE, pins {name: {direction, use, shapes [(layer, box)]}} and obstruction boxes of the block's abstract"""
    block = {"size": None, "pins": {}, "obs": []}
    pin = None
    section = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE" and section is None:
            block["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            block["pins"][words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "END" and len(words) == 1 and section == "obs":
            section = None
        elif key == "END" and len(words) == 2 and section == "pin" and words[1] in block["pins"]:
            section = None
        elif key == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT" and section:
            box = tuple(float(word) for word in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, box))
            else:
                block["obs"].append((layer, box))
    if block["size"] is None or not block["pins"]:
        sys.exit(f"top: FAIL no SIZE or no pins in {path}")
    return block


def notch_corner(block):
    """Notch corner (x, y) from the obstructions, which cover the L"""
    width, height = block["size"]
    layer = block["obs"][0][0] if block["obs"] else None
    boxes = [box for name, box in block["obs"] if name == layer]
    east = [box for box in boxes if box[2] >= width - EPSILON]
    north = [box for box in boxes if box[3] >= height - EPSILON]
    if not east or not north:
        sys.exit("top: FAIL the obstructions do not show an L")
    notch_y = max(box[3] for box in east)
    notch_x = max(box[2] for box in north)
    if notch_x >= width - EPSILON or notch_y >= height - EPSILON:
        sys.exit("top: FAIL the obstructions cover the whole box, no notch")
    return notch_x, notch_y


def notch_side(box, notch_x, notch_y):
    x0, y0, x1, y1 = box
    if abs(x1 - notch_x) < EPSILON and y0 >= notch_y - EPSILON:
        return "west"
    if abs(y1 - notch_y) < EPSILON and x0 >= notch_x - EPSILON:
        return "south"
    return None


def split_name(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def buses(names):
    """{base: sorted indices or None}, in the order the names first appear"""
    found = {}
    for name in names:
        base, index = split_name(name)
        if index is None:
            found[base] = None
        else:
            found.setdefault(base, []).append(index)
    return {base: sorted(indices) if indices else None for base, indices in found.items()}


def declaration(base, indices):
    return f"[{indices[-1]}:{indices[0]}] {base}" if indices else base


def write_setup(path, block, descriptors, notch_x, notch_y):
    width, height = block["size"]
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "UNITS",
        "    DATABASE MICRONS 1000 ;",
        "END UNITS",
        "",
        f"MACRO {SETUP}",
        f"  FOREIGN {SETUP} 0 0 ;",
        "  CLASS BLOCK ;",
        f"  SIZE {width - notch_x:.3f} BY {height - notch_y:.3f} ;",
    ]
    for name, (side, layer, box) in descriptors.items():
        x0, y0, x1, y1 = box
        direction = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}[block["pins"][name]["direction"]]

        # mirror the block pin across the shared edge
        if side == "west":
            shape = (0.0, y0 - notch_y, x1 - x0, y1 - notch_y)
        else:
            shape = (x0 - notch_x, 0.0, x1 - notch_x, y1 - y0)
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction} ;",
            "    USE SIGNAL ;",
            "    PORT",
            f"      LAYER {layer} ;",
            "        RECT  " + " ".join(f"{value:.3f}" for value in shape) + " ;",
            "    END",
            f"  END {name}",
        ]
    lines += [f"END {SETUP}", "END LIBRARY", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_netlist(path, block, descriptors):
    ports = [name for name, pin in block["pins"].items()
             if pin["use"] not in SUPPLY_USES and name not in descriptors]
    ports.sort(key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    port_buses = buses(ports)
    descriptor_buses = buses(sorted(descriptors))
    direction = {}
    for name in ports:
        direction[split_name(name)[0]] = block["pins"][name]["direction"].lower()

    lines = [f"module fowey_top ({', '.join(port_buses)});"]
    for base, indices in port_buses.items():
        lines.append(f"  {direction[base]} {declaration(base, indices)};")
    for base, indices in descriptor_buses.items():
        lines.append(f"  wire {declaration(base, indices)};")
    lines.append("")
    connections = [f"    .{base}({base})" for base in list(port_buses) + list(descriptor_buses)]
    lines.append(f"  {BLOCK} u_asu (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append(f"  {SETUP} u_setup (")
    lines.append(",\n".join(f"    .{base}({base})" for base in descriptor_buses))
    lines.append("  );")
    lines.append("endmodule")
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return len(ports)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract of the block")
    parser.add_argument("out", help="folder for the stand-in's abstract and the top netlist")
    args = parser.parse_args()

    print(f"top: reading {args.lef}", flush=True)
    block = read_block(args.lef)
    notch_x, notch_y = notch_corner(block)
    print(f"top: block {block['size'][0]} x {block['size'][1]} um, notch corner ({notch_x}, {notch_y})", flush=True)

    # descriptor pins on the notch edges
    descriptors = {}
    for name, pin in block["pins"].items():
        if pin["use"] in SUPPLY_USES:
            continue
        for layer, box in pin["shapes"]:
            side = notch_side(box, notch_x, notch_y)
            if side:
                descriptors[name] = (side, layer, box)
    if not descriptors:
        sys.exit("top: FAIL no pin on the notch edges")
    for side in ("west", "south"):
        count = sum(1 for item in descriptors.values() if item[0] == side)
        print(f"top: {count} pins on the notch's {side} edge", flush=True)

    os.makedirs(args.out, exist_ok=True)
    write_setup(os.path.join(args.out, f"{SETUP}.lef"), block, descriptors, notch_x, notch_y)
    count = write_netlist(os.path.join(args.out, "fowey_top.v"), block, descriptors)
    print(f"top: wrote {SETUP}.lef with {len(descriptors)} pins and fowey_top.v with {count} ports", flush=True)


if __name__ == "__main__":
    main()

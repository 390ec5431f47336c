#!/usr/bin/env python3
# Footprint of two abstracts: size, origin, pins and pin shapes

import argparse
import re
import sys


def read_abstract(path):
    """Size, origin and every pin's direction, use and shapes of the one macro of an abstract."""
    macro = None
    header = {}
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                if macro is not None:
                    raise SystemExit(f"footprint: FAIL {path} holds more than one macro")
                macro = words[1]
            elif macro is None:
                continue
            elif pin is None and words[0] in ("SIZE", "ORIGIN", "CLASS", "FOREIGN", "SYMMETRY"):
                header[words[0]] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN" and pin is None:
                pin = words[1]
                pins[pin] = {"shapes": []}
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                pins[pin][words[0]] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                values = re.findall(r"-?\d+(?:\.\d+)?", line)
                if layer is None or len(values) != 4:
                    raise SystemExit(f"footprint: FAIL {path} line {number} is a pin shape without a layer or four corners")
                pins[pin]["shapes"].append((layer,) + tuple(round(float(value), 4) for value in values))
    if macro is None or "SIZE" not in header or not pins:
        raise SystemExit(f"footprint: FAIL {path} has no macro with a size and pins")
    return macro, header, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="abstract whose footprint is kept")
    parser.add_argument("abstract", help="abstract under check")
    arguments = parser.parse_args()

    reference = read_abstract(arguments.reference)
    abstract = read_abstract(arguments.abstract)
    print(f"footprint: {arguments.reference}: {reference[0]}, {reference[1]['SIZE']}, {len(reference[2])} pins")
    print(f"footprint: {arguments.abstract}: {abstract[0]}, {abstract[1]['SIZE']}, {len(abstract[2])} pins")

    # macro, outline and pin set
    faults = []
    if reference[0] != abstract[0]:
        faults.append(f"macro {abstract[0]} instead of {reference[0]}")
    for key in sorted(set(reference[1]) | set(abstract[1])):
        if reference[1].get(key) != abstract[1].get(key):
            faults.append(f"{key} {abstract[1].get(key)} instead of {reference[1].get(key)}")
    missing = sorted(set(reference[2]) - set(abstract[2]))
    extra = sorted(set(abstract[2]) - set(reference[2]))
    if missing:
        faults.append(f"{len(missing)} pins missing, such as {missing[0]}")
    if extra:
        faults.append(f"{len(extra)} pins added, such as {extra[0]}")

    # every common pin's direction, use and shapes
    moved = []
    for name in sorted(set(reference[2]) & set(abstract[2])):
        kept, checked = reference[2][name], abstract[2][name]
        if kept.get("DIRECTION") != checked.get("DIRECTION") or kept.get("USE") != checked.get("USE"):
            faults.append(f"pin {name} is {checked.get('DIRECTION')} {checked.get('USE')} instead of "
                          f"{kept.get('DIRECTION')} {kept.get('USE')}")
        if sorted(kept["shapes"]) != sorted(checked["shapes"]):
            moved.append(name)
    if moved:
        faults.append(f"{len(moved)} pins with other shapes, such as {moved[0]}: "
                      f"{sorted(abstract[2][moved[0]]['shapes'])} instead of {sorted(reference[2][moved[0]]['shapes'])}")
    shapes = sum(len(pin["shapes"]) for pin in reference[2].values())
    print(f"footprint: {len(reference[2])} pins and {shapes} pin shapes compared")

    for fault in faults:
        print(f"footprint: FAIL {fault}")
    if faults:
        return 1
    print("footprint: PASS same macro, size, origin, pins and pin shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Hand-off view read-back

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

import lef_cutouts
import outline

# frozen outline of the layout under check, um
WIDTH, HEIGHT, NOTCH_X, NOTCH_Y = outline.outline()

# pins stay 2 um from the corners, and an M5 pin may step east off a link strap
PIN_MARGIN = 2.0
STRAP_STEP = 0.5
CLOCK_PIN_SPREAD = 1.0
EPSILON = 1e-4

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
SUPPLIES = ("VDD", "VSS")

failures = 0


def verdict(name, ok, detail):
    global failures
    print(f"views: {'ok  ' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures += 1


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name.lower())]


def tcl_setting(settings, name):
    match = re.search(rf"^set {name} (\{{[^}}]*\}}|\S+)", settings, re.M)
    if not match:
        raise SystemExit(f"views: FAIL settings: no {name} in flow/settings.tcl")
    return match.group(1).strip("{}").split()


def rtl_ports(path):
    """Every bit of the top's ports, as {name: direction}"""
    text = open(path).read()
    header = text[text.index("module fowey_asu"):text.index(");")]
    ports = {}
    pattern = r"(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)"
    for direction, high, low, name in re.findall(pattern, header):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    for bit in range(16):
        ports.setdefault(f"scan_in[{bit}]", "input")
        ports.setdefault(f"scan_out[{bit}]", "output")
    return ports


def read_lef(path):
    """SIZE, ORIGIN, FOREIGN, pins {name: {direction, use, shapes}} and obstructions [(layer, box)]"""
    lef = {"pins": {}, "obs": [], "size": None, "origin": (0.0, 0.0), "foreign": None}
    pin = None
    section = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif key == "ORIGIN":
            lef["origin"] = (float(words[1]), float(words[2]))
        elif key == "FOREIGN":
            lef["foreign"] = tuple(float(word) for word in words[2:4])
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            lef["pins"][words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "END" and len(words) == 1 and section == "obs":
            section = None
        elif key == "END" and len(words) == 2 and section == "pin" and words[1] in lef["pins"]:
            section = None
        elif key == "DIRECTION" and section == "pin":
            pin["direction"] = words[1].lower()
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key in ("RECT", "POLYGON") and section:
            numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
            xs, ys = numbers[0::2], numbers[1::2]
            box = (min(xs), min(ys), max(xs), max(ys))
            if section == "pin":
                pin["shapes"].append((layer, box))
            else:
                lef["obs"].append((layer, box))
    return lef


def in_notch(box):
    x0, y0, x1, y1 = box
    return x1 > NOTCH_X + EPSILON and y1 > NOTCH_Y + EPSILON and x0 < WIDTH and y0 < HEIGHT


def inside_l(box):
    x0, y0, x1, y1 = box
    return x0 >= -EPSILON and y0 >= -EPSILON and x1 <= WIDTH + EPSILON and y1 <= HEIGHT + EPSILON and not in_notch(box)


def check_abstract(lef_path, rtl_path, settings, gds_path):
    print(f"views: abstract {lef_path}", flush=True)
    lef = read_lef(lef_path)
    l_area = WIDTH * HEIGHT - (WIDTH - NOTCH_X) * (HEIGHT - NOTCH_Y)

    # outline
    size = lef["size"]
    ok = size is not None and abs(size[0] - WIDTH) < EPSILON and abs(size[1] - HEIGHT) < EPSILON
    ok = ok and lef["origin"] == (0.0, 0.0) and lef["foreign"] in (None, (0.0, 0.0))
    verdict("size", ok, f"SIZE {size} against {WIDTH} x {HEIGHT}, origin {lef['origin']}")

    # obstructions over the L, opened around each signal pin on its own layer, over no metal of another net
    settings_path = "flow/settings.tcl"
    cutouts = lef_cutouts.read_cutouts(settings_path)
    lines = []
    failed = lef_cutouts.check_cutouts(lef_path, (WIDTH, HEIGHT), (NOTCH_X, NOTCH_Y), cutouts, report=lines.append,
                                       metal_in_cutouts=True)
    if os.path.isfile(gds_path):
        failed += lef_cutouts.check_clear(gds_path, lef_path, cutouts, lef_cutouts.GDS_LAYERS, report=lines.append)
    else:
        failed.append(f"no GDS {gds_path} to hold the cut-outs against")
    for line in lines:
        print(line, flush=True)
    verdict("outline", not failed,
            f"obstructions on M1 to M9 cover the L of {l_area:.1f} um2 less the pin cut-outs"
            + (": " + "; ".join(failed) if failed else ""))

    # notch
    shapes = [(f"OBS {layer}", box) for layer, box in lef["obs"]]
    for name, pin in lef["pins"].items():
        shapes += [(f"{name} {layer}", box) for layer, box in pin["shapes"]]
    intruders = [f"{label} {box}" for label, box in shapes if in_notch(box)]
    verdict("notch", not intruders, f"{len(intruders)} of {len(shapes)} shapes in the notch" +
            (": " + ", ".join(intruders[:5]) if intruders else ""))

    # supplies
    missing = [name for name in SUPPLIES
               if name not in lef["pins"] or not any(layer == "M9" for layer, _ in lef["pins"][name]["shapes"])]
    verdict("supplies", not missing, "VDD and VSS on M9" + (f", missing {missing}" if missing else ""))

    # port list
    ports = rtl_ports(rtl_path)
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    absent = sorted(set(ports) - set(signals), key=natural_key)
    extra = sorted(set(signals) - set(ports), key=natural_key)
    turned = sorted((name for name in ports if name in signals and signals[name]["direction"] != ports[name]),
                    key=natural_key)
    verdict("ports", not absent and not extra and not turned,
            f"{len(ports)} RTL and scan ports, {len(signals)} signal pins"
            + (f", absent {absent[:5]}" if absent else "") + (f", extra {extra[:5]}" if extra else "")
            + (f", wrong direction {turned[:5]}" if turned else ""))

    # pin edges and layers
    def matching(patterns):
        return sorted((name for name in ports if any(re.fullmatch(pattern.replace("*", ".*"), re.sub(r"\[\d+\]$", "", name))
                                                     for pattern in patterns)), key=natural_key)

    horizontal = tcl_setting(settings, "horizontal_pin_layer")[0]
    vertical = tcl_setting(settings, "vertical_pin_layer")[0]
    clock_x = WIDTH / 3
    descriptors = matching(tcl_setting(settings, "notch_ports"))
    half = len(descriptors) // 2
    rules = {}
    for name in matching(tcl_setting(settings, "west_ports")):
        rules[name] = ("west", horizontal)
    for name in matching(tcl_setting(settings, "south_ports")):
        rules[name] = ("south", vertical)
    for name in descriptors[:half]:
        rules[name] = ("notch west", horizontal)
    for name in descriptors[half:]:
        rules[name] = ("notch south", vertical)

    def on_edge(edge, box):
        x0, y0, x1, y1 = box
        if edge == "west":
            return abs(x0) < EPSILON and PIN_MARGIN - EPSILON <= y0 and y1 <= HEIGHT - PIN_MARGIN + EPSILON
        if edge == "south":
            return abs(y0) < EPSILON and PIN_MARGIN - EPSILON <= x0 and x1 <= WIDTH - PIN_MARGIN + STRAP_STEP
        if edge == "notch west":
            return abs(x1 - NOTCH_X) < EPSILON and NOTCH_Y + PIN_MARGIN - EPSILON <= y0 and y1 <= HEIGHT - PIN_MARGIN + EPSILON
        return abs(y1 - NOTCH_Y) < EPSILON and NOTCH_X + PIN_MARGIN - EPSILON <= x0 and x1 <= WIDTH - PIN_MARGIN + STRAP_STEP

    misplaced = []
    for name in sorted(ports, key=natural_key):
        if name not in signals:
            continue
        if name not in rules:
            misplaced.append(f"{name} has no edge in the settings")
            continue
        edge, layer = rules[name]
        shapes = signals[name]["shapes"]
        if not shapes or any(shape_layer != layer or not on_edge(edge, box) or not inside_l(box)
                             for shape_layer, box in shapes):
            found = ", ".join(f"{shape_layer} {box}" for shape_layer, box in shapes)
            misplaced.append(f"{name} ({edge} {layer}) at {found}")
    counts = {}
    for edge, layer in rules.values():
        counts[f"{edge} {layer}"] = counts.get(f"{edge} {layer}", 0) + 1
    verdict("pin edges", not misplaced,
            ", ".join(f"{count} {edge}" for edge, count in counts.items())
            + (f"; {len(misplaced)} misplaced: " + "; ".join(misplaced[:4]) if misplaced else ""))

    # order along the south edge
    def centre_x(name):
        box = signals[name]["shapes"][0][1]
        return (box[0] + box[2]) / 2

    south = [name for name, (edge, _) in rules.items() if edge == "south" and signals.get(name, {}).get("shapes")]
    clocks = [name for name in south if name in ("clk", "rst_n")]
    credits = [name for name in south if name.startswith("cr_")]
    results = [name for name in south if name.startswith("res_")]
    ok = len(clocks) == 2 and all(abs(centre_x(name) - clock_x) <= CLOCK_PIN_SPREAD + STRAP_STEP for name in clocks)
    ok = ok and credits and results
    ok = ok and max(map(centre_x, credits)) < min(map(centre_x, clocks)) and min(map(centre_x, results)) > max(map(centre_x, clocks))
    verdict("south order", ok, f"credits west of clk and rst_n near x = {clock_x:.3f} um, results east of them")
    return ports


def run_timer(timer, variables, log):
    environment = dict(os.environ, **variables)
    command = shlex.split(timer) + ["scripts/check_views.tcl"]
    result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout)
    lines = result.stdout.splitlines()
    finished = result.returncode == 0 and "timer: done" in lines
    return finished, lines


def sdc_views(views):
    return [os.path.join(views, f"fowey_asu_{mode}_{corner}.sdc") for mode in MODES for corner in CORNERS]


def check_constraints(views, files, timer, logs):
    """Read each SDC view alone, with the budget procedures out of reach, as {(mode, corner): (delays, slacks)}"""
    modes = {}
    for path in files:
        match = re.search(r"([a-z]+)_(ss|tt|ff)\.sdc$", path)
        if not match:
            verdict(f"constraints {path}", False, "no mode and corner in the file name")
            continue
        mode, corner = match.groups()
        name = os.path.basename(path)
        print(f"views: constraints {name}", flush=True)
        log = os.path.join(logs, f"timer_{name}.log")
        finished, lines = run_timer(timer, {"VIEWS_NETLIST": os.path.join(views, "fowey_asu.v"),
                                            "VIEWS_TASK": "sdc", "VIEWS_SDC": path, "VIEWS_CORNER": corner}, log)
        reading = False
        complaints = []
        delays = {}
        slacks = {}
        masters = {}
        for line in lines:
            if line.startswith("timer: reading") and line.endswith(path):
                reading = True
            elif line.startswith("timer: unmatched") or line.startswith("timer: sources"):
                complaints.append(line)
            elif reading and re.search(r"\[(WARNING|ERROR)", line):
                complaints.append(line)
            elif line.startswith("delay "):
                _, port, clock = line.split()
                delays.setdefault(port, set()).add(clock)
            elif line.startswith("slack "):
                _, port, slack = line.split()
                slacks[port] = slack
            elif line.startswith("master "):
                _, cell, found = line.split()
                masters[cell] = found == "liberty"
        ok = finished and not complaints
        verdict(f"constraints {name}", ok,
                f"{len(delays)} ports with a delay, {len(complaints)} complaints"
                + ("" if finished else f", the session stopped, see {log}")
                + (": " + "; ".join(complaints[:3]) if complaints else ""))
        if mode == "func" and corner == "ss":
            missing = sorted(cell for cell, found in masters.items() if not found)
            verdict("timing netlist at SS", finished and masters and not missing,
                    f"{len(masters)} masters, {len(missing)} without a Liberty cell"
                    + (": " + ", ".join(missing[:5]) if missing else ""))
        modes[(mode, corner)] = (delays, slacks)
    return modes


def check_liberty(views, timer, logs, ports, modes):
    clocks = {"clk", "pclk"}
    for corner in CORNERS:
        if ("func", corner) not in modes:
            verdict(f"timing view {corner}", False, f"no function-mode SDC view read at {corner}")
            continue
        delays, slacks = modes[("func", corner)]
        print(f"views: timing view {corner}", flush=True)
        log = os.path.join(logs, f"timer_{corner}.log")
        finished, lines = run_timer(timer, {"VIEWS_DIR": views, "VIEWS_TASK": "liberty", "VIEWS_CORNER": corner}, log)
        errors = [line for line in lines if "[ERROR" in line]
        found = {}
        for line in lines:
            if line.startswith("port "):
                words = line.split()
                found[words[1]] = (words[2], set(words[3].split(",")) if len(words) > 3 else set())
        absent = sorted(set(ports) - set(found), key=natural_key)
        wrong = []
        unlinked = 0
        for name in sorted(set(ports) & set(found), key=natural_key):
            direction, related = found[name]
            timed = slacks.get(name, "INF") != "INF"
            if name in clocks:
                continue
            if direction != ports[name]:
                wrong.append(f"{name} is {direction}")
            elif not related:
                if timed:
                    wrong.append(f"{name} has no arc but a timed path")
                unlinked += 1
            elif related != delays.get(name, set()):
                wrong.append(f"{name} related to {','.join(sorted(related))}, SDC gives {','.join(sorted(delays.get(name, {'none'})))}")
        ok = finished and not errors and not absent and not wrong
        verdict(f"timing view {corner}", ok,
                f"{len(found)} ports, {len(found) - unlinked - len(wrong) - len(clocks & set(found))} related to their SDC clock, "
                f"{unlinked} without arcs and without a timed path"
                + ("" if finished else f", the session stopped, see {log}")
                + (f", absent {absent[:5]}" if absent else "") + (": " + "; ".join(wrong[:4]) if wrong else ""))


def def_components(path):
    components = set()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            components.add((words[1].replace("\\", ""), words[2]))
    return components


def verilog_instances(path):
    """{instance: (master, connections)} of a netlist written by the layout tool"""
    instances = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    current = None
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) not in keywords:
            current = [match.group(1), []]
            instances[match.group(2).lstrip("\\")] = current
            line = line[match.end():]
        if current is not None:
            current[1].append(line.strip())
            if line.rstrip().endswith(";"):
                current = None
    return {name: (master, " ".join(text)) for name, (master, text) in instances.items()}


def check_netlist(views, flow, stage):
    print("views: netlists", flush=True)
    timing = os.path.join(views, "fowey_asu.v")
    physical = os.path.join(views, "fowey_asu_physical.v")
    final = os.path.join(flow, f"{stage}.v")
    layout = os.path.join(flow, f"{stage}.def")

    signed_off = verilog_instances(final)
    expected = {name: cell for name, cell in signed_off.items() if not PHYSICAL_ONLY.match(cell[0])}
    found = verilog_instances(timing)
    differ = sorted(name for name in set(expected) | set(found) if expected.get(name) != found.get(name))
    verdict("timing netlist", found and not differ,
            f"{len(found)} instances with their connections, the final netlist {final} holds {len(signed_off)}, "
            f"{len(signed_off) - len(expected)} of them physical-only; {len(differ)} differ"
            + (": " + ", ".join(differ[:5]) if differ else ""))
    left = sorted({cell for cell, _ in found.values() if PHYSICAL_ONLY.match(cell)})
    verdict("timing netlist cells", not left, "no fill, tap or decap cell" + (f", found {left}" if left else ""))

    cells = def_components(layout)
    instances = {(name, cell) for name, (cell, _) in verilog_instances(physical).items()}
    verdict("physical netlist", cells == instances,
            f"{len(instances)} instances in {physical}, {len(cells)} components in {layout}, "
            f"{len(cells ^ instances)} differ")


def check_signed_off(flow, stage, signoff):
    print("views: signed-off layout", flush=True)
    layout = os.path.join(flow, f"{stage}.def")
    if not os.path.exists(signoff):
        verdict("signed-off layout", False, f"no sign-off report {signoff}, run sign-off first")
        return
    # Sign-off keys its inputs by the path in its configuration, which is the layout's path from the project root.
    recorded = json.load(open(signoff)).get("inputs", {}).get(layout)
    current = sha256(layout)
    verdict("signed-off layout", recorded == current,
            f"{layout} sha256 {current[:12]}, sign-off read {str(recorded)[:12]}")


def check_files(views):
    names = ["fowey_asu.gds", "fowey_asu.lef", "fowey_asu.v", "fowey_asu_physical.v"]
    names += [os.path.basename(path) for path in sdc_views(views)]
    names += [f"fowey_asu_{corner}.lib" for corner in CORNERS] + [f"fowey_asu_{corner}.spef" for corner in CORNERS]
    missing = [name for name in names if not os.path.isfile(os.path.join(views, name))
               or os.path.getsize(os.path.join(views, name)) == 0]
    stream = False
    if "fowey_asu.gds" not in missing:
        with open(os.path.join(views, "fowey_asu.gds"), "rb") as handle:
            stream = handle.read(4) == b"\x00\x06\x00\x02"
    verdict("files", not missing and stream, f"{len(names) - len(missing)} of {len(names)} views present"
            + (f", missing {missing}" if missing else "") + ("" if stream else ", GDS without a stream header"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--flow", default=os.environ.get("FLOW_FINAL_DIR", "build/flow"), help="folder of the final layout")
    parser.add_argument("--stage", default=os.environ.get("FLOW_FINAL", "eco"), help="stage name of the final layout")
    parser.add_argument("--rtl", default="rtl/fowey_asu.sv", help="RTL of the top, for its ports")
    parser.add_argument("--lef", help="abstract to check instead of the one in the views")
    parser.add_argument("--signoff", default="build/signoff/fowey_asu/report.json")
    parser.add_argument("--timer", help="command line of the timer session")
    parser.add_argument("--logs", default="build/checks/views")
    parser.add_argument("--sdc", nargs="*", help="SDC views to read instead of those in the views")
    parser.add_argument("--parts", default="files,abstract,constraints,liberty,netlist")
    arguments = parser.parse_args()
    parts = arguments.parts.split(",")
    settings = open("flow/settings.tcl").read()

    if "files" in parts:
        check_files(arguments.views)
    gds = os.path.join(arguments.views, "fowey_asu.gds")
    ports = check_abstract(arguments.lef or os.path.join(arguments.views, "fowey_asu.lef"), arguments.rtl, settings, gds)
    if "constraints" in parts or "liberty" in parts:
        if not arguments.timer:
            raise SystemExit("views: FAIL timer: no --timer command for the timer sessions")
        os.makedirs(arguments.logs, exist_ok=True)
        modes = check_constraints(arguments.views, arguments.sdc or sdc_views(arguments.views), arguments.timer, arguments.logs)
        if "liberty" in parts:
            check_liberty(arguments.views, arguments.timer, arguments.logs, ports, modes)
    if "netlist" in parts:
        check_netlist(arguments.views, arguments.flow, arguments.stage)
    if "signoff" in parts:
        check_signed_off(arguments.flow, arguments.stage, arguments.signoff)

    print(f"views: {'FAIL' if failures else 'pass'}, {failures} failed", flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

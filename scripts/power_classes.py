#!/usr/bin/env python3
# Power by class

import argparse
import json
import re
import sys
import tomllib

CLASSES = [
    ("clock", "Clock network"),
    ("clock_gate", "Clock gates"),
    ("register", "Registers"),
    ("hold_scan_si", "Hold buffers, scan SI"),
    ("hold_sram", "Hold buffers, SRAM inputs"),
    ("hold_input_port", "Hold buffers, input port paths"),
    ("hold_register", "Hold buffers, register to register"),
    ("hold_output_port", "Hold buffers, output ports"),
    ("hold_untimed", "Hold buffers, untimed"),
    ("scan", "Scan enable tree and scan-out gates"),
    ("scan_copy", "SI copy buffers of clones"),
    ("logic", "Other logic"),
    ("spare", "Spare cells, unused"),
    ("spare_used", "Spare cells used by the ECO"),
    ("macro", "SRAM macros"),
    ("physical", "Taps and fill"),
]
LOGIC_ROLES = {"synthesized", "resized", "setup_buffer", "slew_buffer", "tie_copy", "port", "other"}
REGISTER_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
VT_GROUPS = [("lvt", "LVT (_L)"), ("slvt", "SLVT (_SL)"), ("macro", "SRAM macros"), ("other", "Other cells")]


def fail(message):
    print(f"power classes: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_roles(path, clock_ports):
    roles = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "role", "hold_class", "cell", "port"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path}:{number}: {len(fields)} fields")
            name, role, hold_class, cell, port = fields
            roles[plain(name)] = (role, hold_class, cell, port)
    print(f"power classes: {len(roles)} instances with roles from {path}")
    return roles


def power_class(role, hold_class, cell, port, clock_ports):
    if role in ("clock", "macro_clock") or (role == "port" and port in clock_ports):
        return "clock"
    if role == "hold":
        return f"hold_{hold_class or 'untimed'}"
    if role in ("spare", "spare_used"):
        return role
    if role == "macro":
        return "macro"
    if role in ("tap", "filler"):
        return "physical"
    if role in ("scan_enable", "scan_out"):
        return "scan"
    if role == "scan_copy":
        return "scan_copy"
    if cell.startswith("ICG"):
        return "clock_gate"
    if role == "clone" or REGISTER_CELL.match(cell):
        return "register"
    if role in LOGIC_ROLES:
        return "logic"
    return None


def vt_group(cell, role):
    if role == "macro":
        return "macro"
    if cell.endswith("_SL"):
        return "slvt"
    if cell.endswith("_L"):
        return "lvt"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--roles", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--report", help="sign-off report.json, for its power_mw")
    parser.add_argument("--limits", help="sign-off limits, for the power.macro_mw that it adds to each SRAM")
    parser.add_argument("--clock-ports", default="clk,pclk")
    parser.add_argument("--tsv")
    parser.add_argument("--rst")
    args = parser.parse_args()
    clock_ports = set(args.clock_ports.split(","))

    roles = read_roles(args.roles, clock_ports)
    if not roles:
        fail(f"no instances in {args.roles}")
    sums = {key: [0.0, 0.0, 0.0, 0.0, 0] for key, _ in CLASSES}
    leakage = {key: [0.0, 0] for key, _ in VT_GROUPS}
    grand = [0.0, 0.0, 0.0, 0.0]
    rows = 0

    # add up every instance of the power table under its class
    print(f"power classes: reading {args.power}")
    with open(args.power) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{args.power}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{args.power}:{number}: {len(fields)} fields")
            name, cell = plain(fields[0]), fields[1]
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{args.power}:{number}: unparsable power {fields[2:]}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-9) + 1e-15:
                fail(f"{args.power}:{number}: {name} total {values[3]} is not the sum of its parts {sum(values[:3])}")
            if name not in roles:
                fail(f"{args.power}:{number}: {name} has no role")
            role, hold_class, role_cell, port = roles[name]
            key = power_class(role, hold_class, role_cell, port, clock_ports)
            if key is None:
                fail(f"{args.power}:{number}: {name} has role {role}, which no class takes")
            for index in range(4):
                sums[key][index] += values[index]
                grand[index] += values[index]
            sums[key][4] += 1
            group = vt_group(cell, role)
            leakage[group][0] += values[2]
            leakage[group][1] += 1
            rows += 1
    print(f"power classes: {rows} instances summed")
    if rows == 0:
        fail(f"no instances in {args.power}")

    # Add sign-off's fixed SRAM power to the total, because sign-off counts it on top of the macros' Liberty power.
    allowance = 0.0
    allowance_count = 0
    if args.limits:
        with open(args.limits, "rb") as handle:
            per_macro = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        for name, (role, _, cell, _) in roles.items():
            if role == "macro" and cell in per_macro:
                allowance += per_macro[cell] / 1e3
                allowance_count += 1
        print(f"power classes: {allowance * 1e3:.3f} mW of power.macro_mw on {allowance_count} SRAMs")

    # Check the class sums against the direct total, so that no instance is lost or counted twice.
    for index in range(4):
        by_class = sum(item[index] for item in sums.values())
        if abs(by_class - grand[index]) > 1e-9 * max(abs(grand[index]), 1e-12):
            fail(f"class sums {by_class} differ from the total {grand[index]} in column {index}")
    if abs(sum(grand[:3]) - grand[3]) > 1e-6 * grand[3]:
        fail(f"total {grand[3]} is not internal + switching + leakage {sum(grand[:3])}")
    if abs(sum(item[0] for item in leakage.values()) - grand[2]) > 1e-9 * max(grand[2], 1e-12):
        fail("leakage by threshold voltage does not add up to the total leakage")

    # print the tables in milliwatts
    mw = [value * 1e3 for value in grand]
    mw[3] += allowance * 1e3
    table = []
    for key, label in CLASSES:
        internal, switching, leak, total, count = sums[key]
        table.append([label, count] + [value * 1e3 for value in (internal, switching, leak, total)])
        if key == "macro" and allowance_count:
            table.append(["SRAM power.macro_mw", allowance_count, 0.0, 0.0, 0.0, allowance * 1e3])
    table.append(["Total", rows] + mw)

    def percent(value, whole):
        return 100.0 * value / whole if whole else 0.0

    lines = ["power classes: " + f"{'class':40s} {'cells':>7s} {'int_mW':>8s} {'int_%':>6s} {'sw_mW':>8s} {'sw_%':>6s} "
             f"{'leak_mW':>8s} {'leak_%':>6s} {'total_mW':>9s} {'total_%':>7s}"]
    for label, count, internal, switching, leak, total in table:
        lines.append("power classes: " + f"{label:40s} {count:7d} {internal:8.3f} {percent(internal, mw[0]):6.1f} "
                     f"{switching:8.3f} {percent(switching, mw[1]):6.1f} {leak:8.4f} {percent(leak, mw[2]):6.1f} "
                     f"{total:9.3f} {percent(total, mw[3]):7.1f}")
    lines.append("power classes: " + f"{'leakage by threshold voltage':40s} {'cells':>7s} {'leak_mW':>8s} {'leak_%':>6s}")
    for key, label in VT_GROUPS:
        value, count = leakage[key]
        lines.append("power classes: " + f"{label:40s} {count:7d} {value * 1e3:8.4f} {percent(value, grand[2]):6.1f}")
    print("\n".join(lines))

    # compare with sign-off's own total
    if args.report:
        with open(args.report) as handle:
            reported = json.load(handle).get("figures", {}).get("power_mw")
        if not isinstance(reported, (int, float)):
            fail(f"no power_mw in {args.report}")
        agree = abs(reported - mw[3]) < 0.005
        print(f"power classes: total {mw[3]:.3f} mW, sign-off power_mw {reported:.3f} mW, "
              + ("equal within rounding" if agree else f"differs by {mw[3] - reported:+.3f} mW"))

    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("class\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\ttotal_percent\n")
            for label, count, internal, switching, leak, total in table:
                handle.write(f"{label}\t{count}\t{internal:.4f}\t{switching:.4f}\t{leak:.5f}\t{total:.4f}\t"
                             f"{percent(total, mw[3]):.2f}\n")
            for key, label in VT_GROUPS:
                value, count = leakage[key]
                handle.write(f"leakage {label}\t{count}\t\t\t{value * 1e3:.5f}\t\t{percent(value, grand[2]):.2f}\n")

    if args.rst:
        header = ["Class", "Cells", "Internal (mW)", "%", "Switching (mW)", "%", "Leakage (mW)", "%", "Total (mW)", "%"]
        body = [[label, f"{count:,}", f"{internal:.3f}", f"{percent(internal, mw[0]):.1f}", f"{switching:.3f}",
                 f"{percent(switching, mw[1]):.1f}", f"{leak:.4f}", f"{percent(leak, mw[2]):.1f}", f"{total:.3f}",
                 f"{percent(total, mw[3]):.1f}"] for label, count, internal, switching, leak, total in table]
        vt_header = ["Threshold voltage", "Cells", "Leakage (mW)", "%"]
        vt_body = [[label, f"{leakage[key][1]:,}", f"{leakage[key][0] * 1e3:.4f}", f"{percent(leakage[key][0], grand[2]):.1f}"]
                   for key, label in VT_GROUPS]
        with open(args.rst, "w") as handle:
            handle.write(rst_table(header, body) + "\n" + rst_table(vt_header, vt_body))
        print(f"power classes: tables written to {args.rst}")
    print("power classes: done")


def rst_table(header, body):
    widths = [max(len(str(row[index])) for row in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:{width}s}" for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(f"{cell:{width}s}" for cell, width in zip(row, widths)) for row in body]
    lines.append(rule)
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    main()

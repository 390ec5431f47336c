#!/usr/bin/env python3
# Timing views against flat timing

import argparse
import os
import re
import shlex
import subprocess
import sys

# port classes in table order, by the name without its bit index
CLASSES = [
    ("desc_*", lambda name: name.startswith("desc_")),
    ("pw_*", lambda name: name.startswith("pw_")),
    ("res_*", lambda name: name.startswith("res_")),
    ("cr_*", lambda name: name.startswith("cr_")),
    ("apb_*", lambda name: name.startswith("apb_")),
    ("scan_in", lambda name: name == "scan_in"),
    ("scan_out", lambda name: name == "scan_out"),
    ("rst_n", lambda name: name == "rst_n"),
    ("presetn", lambda name: name == "presetn"),
    ("test_mode", lambda name: name == "test_mode"),
    ("scan_en", lambda name: name == "scan_en"),
]
CHECKS = ("setup", "hold")


def port_class(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for name, member in CLASSES:
        if member(base):
            return name
    return None


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def run_session(timer, variables, log):
    """Run one timer session; its lines, or None when it stopped early"""
    environment = dict(os.environ, **variables)
    command = shlex.split(timer) + ["scripts/compare_view_timing.tcl"]
    result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "view timing: done" not in lines:
        return None
    return lines


def parse_ports(lines):
    """{port: (direction, clock, {check: slack or None}, {check: credit})}"""
    ports = {}
    for line in lines:
        words = line.split()
        if not words or words[0] != "port":
            continue
        if len(words) != 8:
            raise ValueError(f"unread port line: {line}")
        name, direction, clock = words[1:4]
        slacks = {check: None if value == "INF" else float(value) for check, value in zip(CHECKS, words[4::2])}
        credits = {check: abs(float(value)) for check, value in zip(CHECKS, words[5::2])}
        ports[name] = (direction, clock, slacks, credits)
    return ports


def time_corner(arguments, corner, view):
    """Port slacks of the flat block and of the view at one corner, or a reason why they are missing"""
    flat_log = os.path.join(arguments.logs, f"flat_{corner}.log")
    print(f"view timing: {corner} flat block, log {flat_log}", flush=True)
    flat_lines = run_session(arguments.timer, {
        "FLOW_BUILD": arguments.flow, "FLOW_FINAL_DIR": arguments.flow, "FLOW_FINAL": arguments.stage,
        "FLOW_SDC": arguments.sdc, "FLOW_CORNER": corner, "VIEW_TIMING_TASK": "flat",
    }, flat_log)
    if flat_lines is None:
        return None, None, f"the flat session at {corner} stopped, see {flat_log}"
    flat = parse_ports(flat_lines)

    # Take each output path's credit against the reference pin off its flat slack, because a view shares no clock path
    # with the top's registers. The credit differs from one launching register to the next.
    references = {}
    for line in flat_lines:
        if line.startswith("reference "):
            _, clock, pin, early, late = line.split()
            credits = [path_credits[check] for direction, port_clock, slacks, path_credits in flat.values()
                       if direction == "output" and port_clock == clock for check in CHECKS if slacks[check] is not None]
            references[clock] = (early, late)
            print(f"view timing: {corner} {clock} reference {pin} at {early} to {late} ps, output credits "
                  + (f"{min(credits):.3f} to {max(credits):.3f} ps" if credits else "none"), flush=True)
    for port, (direction, clock, slacks, path_credits) in flat.items():
        if direction == "output":
            for check in CHECKS:
                if slacks[check] is not None:
                    slacks[check] -= path_credits[check]
    bounds = {}
    for line in flat_lines:
        if line.startswith("bound "):
            _, port, clock, insertion, pin = line.split()
            bounds[port] = insertion
            print(f"view timing: {corner} {port} bounded to {pin}, {insertion} ps behind the {clock} pin", flush=True)
    if set(references) != {"clk", "pclk"}:
        return None, None, f"the flat session at {corner} gave no reference pin for {sorted({'clk', 'pclk'} - set(references))}"

    view_log = os.path.join(arguments.logs, f"view_{corner}.log")
    print(f"view timing: {corner} view {view}, log {view_log}", flush=True)
    view_lines = run_session(arguments.timer, {
        "FLOW_BUILD": arguments.flow, "FLOW_FINAL_DIR": arguments.flow, "FLOW_FINAL": arguments.stage,
        "FLOW_SDC": arguments.sdc, "FLOW_CORNER": corner, "VIEW_TIMING_TASK": "view",
        "VIEW_TIMING_LIB": view, "VIEW_TIMING_ABSTRACT": arguments.abstract,
        "VIEW_TIMING_WRAPPER": os.path.join(arguments.logs, f"wrapper_{corner}.v"),
        "VIEW_TIMING_REFERENCE": " ".join(f"{clock} {early} {late}" for clock, (early, late) in references.items()),
        "VIEW_TIMING_BOUNDS": " ".join(f"{port} {insertion}" for port, insertion in bounds.items()),
    }, view_log)
    if view_lines is None:
        return None, None, f"the view session at {corner} stopped, see {view_log}"
    return flat, parse_ports(view_lines), None


def compare(corner, flat, view, tolerance):
    """Worst difference per class and check, and the list of failures"""
    failures = []
    rows = {name: {"ports": 0, "timed": 0, "setup": None, "hold": None} for name, _ in CLASSES}
    for port in sorted(set(flat) | set(view), key=natural_key):
        if port not in flat or port not in view:
            failures.append(f"{corner} {port} is missing from the {'view' if port in flat else 'flat block'}")
            continue
        name = port_class(port)
        if name is None:
            failures.append(f"{corner} {port} belongs to no port class")
            continue
        row = rows[name]
        row["ports"] += 1
        timed = False
        for check in CHECKS:
            flat_slack = flat[port][2][check]
            view_slack = view[port][2][check]
            if flat_slack is None and view_slack is None:
                continue
            timed = True
            if flat_slack is None or view_slack is None:
                failures.append(f"{corner} {port} {check} is timed in the {'view' if flat_slack is None else 'flat block'} alone")
                continue
            difference = view_slack - flat_slack
            if row[check] is None or abs(difference) > abs(row[check][0]):
                row[check] = (difference, port, flat_slack, view_slack)
            if abs(difference) > tolerance:
                failures.append(f"{corner} {port} {check} {difference:+.1f} ps (view {view_slack:.1f}, flat {flat_slack:.1f})")
        row["timed"] += timed
    return rows, failures


def rst_table(results):
    header = ["Corner", "Ports", "Timed", "Setup (ps)", "Worst setup", "Hold (ps)", "Worst hold"]
    body = []
    for corner, rows in results:
        for name, _ in CLASSES:
            row = rows[name]
            if not row["ports"]:
                continue
            cells = [corner.upper(), f"``{name}``", str(row["timed"])]
            for check in CHECKS:
                if row[check] is None:
                    cells += ["not timed", ""]
                else:
                    cells += [f"{row[check][0]:+.1f}", f"``{row[check][1]}``"]
            body.append(cells)
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip() for cells in body]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timer", required=True, help="command line of the timer sessions")
    parser.add_argument("--flow", default=os.environ.get("FLOW_FINAL_DIR", "build/flow"), help="folder of the final layout")
    parser.add_argument("--stage", default=os.environ.get("FLOW_FINAL", "eco"), help="stage name of the final layout")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--abstract", help="default: fowey_asu.lef of the views")
    parser.add_argument("--view", action="append", default=[], metavar="CORNER=LIB",
                        help="timing view to use at a corner instead of the one in the views")
    parser.add_argument("--corners", default="ss,ff")
    parser.add_argument("--tolerance", type=float, default=5.0, help="largest difference in ps")
    parser.add_argument("--logs", default="build/checks/view_timing")
    parser.add_argument("--table", help="default: view_timing.rst in the logs")
    arguments = parser.parse_args()
    arguments.abstract = arguments.abstract or os.path.join(arguments.views, "fowey_asu.lef")
    table = arguments.table or os.path.join(arguments.logs, "view_timing.rst")
    os.makedirs(arguments.logs, exist_ok=True)
    views = dict(item.split("=", 1) for item in arguments.view)

    results = []
    failures = []
    for corner in arguments.corners.split(","):
        view = views.get(corner, os.path.join(arguments.views, f"fowey_asu_{corner}.lib"))
        if not os.path.isfile(view):
            failures.append(f"{corner} has no view {view}")
            continue
        try:
            flat, timed, problem = time_corner(arguments, corner, view)
        except (OSError, ValueError) as error:
            problem = f"{corner} could not be timed: {error}"
        if problem:
            failures.append(problem)
            continue
        rows, found = compare(corner, flat, timed, arguments.tolerance)
        for name, _ in CLASSES:
            row = rows[name]
            worst = ", ".join("not timed" if row[check] is None else f"{check} {row[check][0]:+.1f} ps at {row[check][1]}"
                              for check in CHECKS)
            print(f"view timing: {corner} {name} {row['timed']} of {row['ports']} ports timed, {worst}", flush=True)
        results.append((corner, rows))
        failures += found

    if results:
        with open(table, "w") as handle:
            handle.write(".. Generated by scripts/compare_view_timing.py from the timing views and the routed block. Do not edit.\n\n")
            handle.write(rst_table(results))
        print(f"view timing: table in {table}", flush=True)
    for failure in failures[:20]:
        print(f"view timing: failed: {failure}", flush=True)
    if failures:
        print(f"view timing: FAIL, {len(failures)} failed with a tolerance of {arguments.tolerance:g} ps", flush=True)
        sys.exit(1)
    print(f"view timing: PASS, every port within {arguments.tolerance:g} ps at {arguments.corners}", flush=True)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Failing setup ends by unit and by class, with the make-up of each group's worst path.

Reads the timer's JSON report written by checks/setup_paths.tcl (the worst path to each end) and prints
tables in reStructuredText. Exits 1 when the report is missing, empty or holds a path it can't read.
"""

import argparse
import collections
import json
import sys

CLASSES = ["input port to register", "register to register", "macro output", "to macro input", "to output port"]


def fail(message):
    print(f"setup_causes: {message}", file=sys.stderr)
    sys.exit(1)


def is_macro(cell):
    return cell.startswith("fakeram") or cell.startswith("fakeregfile")


def is_delay_cell(point):
    return point["cell"].startswith("HB") or point["instance"].startswith("hold")


def unit_of(instance):
    head = instance.split(".")[0]
    return head if head.startswith("u_") else "top"


def classify(check):
    path = check["source_path"]
    first, last = path[0], path[-1]
    if last["instance"] == "":
        return "to output port"
    if first["instance"] == "":
        return "input port to register" if not is_macro(last["cell"]) else "to macro input"
    if is_macro(first["cell"]):
        return "macro output"
    if is_macro(last["cell"]):
        return "to macro input"
    return "register to register"


def make_up(check, period, input_delays=()):
    """Path parts in ps: launch, clock-to-output, logic cells, delay cells, wires, capture, setup, uncertainty."""
    path = check["source_path"]
    if len(path) < 2:
        fail(f"path to {check['endpoint']} has {len(path)} points")
    clock_path = check.get("source_clock_path") or []
    launch = clock_path[-1]["arrival"] if clock_path else None
    if launch is None and path[0]["instance"] == "":
        for prefix, delay in input_delays:
            if path[0]["pin"].startswith(prefix):
                launch = path[0]["arrival"] - delay * 1e-12
                break
    parts = collections.OrderedDict(
        start=path[0]["arrival"], clock_to_output=0.0, macro_clock_to_output=0.0, logic=0.0, delay_cells=0.0,
        delay_cell_count=0, wires=0.0, logic_count=0)
    for before, point in zip(path, path[1:]):
        delta = point["arrival"] - before["arrival"]
        same_instance = point["instance"] != "" and point["instance"] == before["instance"]
        if not same_instance:
            parts["wires"] += delta
        elif is_macro(point["cell"]):
            parts["macro_clock_to_output"] += delta
        elif is_delay_cell(point):
            parts["delay_cells"] += delta
            parts["delay_cell_count"] += 1
        else:
            parts["logic"] += delta
            parts["logic_count"] += 1
    if launch is not None and path[0]["instance"] != "":
        if is_macro(path[0]["cell"]):
            parts["macro_clock_to_output"] += path[0]["arrival"] - launch
        else:
            parts["clock_to_output"] += path[0]["arrival"] - launch
    target = check.get("target_clock_path") or []
    capture = target[-1]["arrival"] if target else None
    parts["launch_clock"] = launch
    parts["capture_clock"] = capture
    parts["setup"] = check["margin"]
    parts["crpr"] = check["crpr"]
    parts["arrival"] = check["data_arrival_time"]
    parts["required"] = check["required_time"]
    parts["slack"] = check["slack"]
    return {key: (value * 1e12 if isinstance(value, float) else value) for key, value in parts.items()}


def ps(value):
    return "" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--slack-max", type=float, default=0.0, help="ends under this slack in ps")
    parser.add_argument("--period", type=float, required=True, help="core period in ps, for the capture edge")
    parser.add_argument("--title", default="setup ends")
    parser.add_argument("--input-delay", action="append", default=[], metavar="PREFIX=PS",
                        help="a port group's input delay, so that a port path's launch is its reference arrival")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as handle:
            checks = json.load(handle).get("checks")
    except (OSError, ValueError) as error:
        fail(f"can't read {arguments.report}: {error}")
    if not checks:
        fail(f"{arguments.report} holds no paths")

    input_delays = []
    for entry in arguments.input_delay:
        prefix, _, delay = entry.partition("=")
        input_delays.append((prefix, float(delay)))

    ends = {}
    for check in checks:
        try:
            slack = check["slack"] * 1e12
            name = check["endpoint"]
        except (KeyError, TypeError):
            fail(f"a check without slack or endpoint: {str(check)[:200]}")
        if slack >= arguments.slack_max:
            continue
        if name in ends and ends[name][0] <= slack:
            continue
        ends[name] = (slack, check)

    groups = collections.defaultdict(list)
    for name, (slack, check) in ends.items():
        path = check["source_path"]
        anchor = path[-1]["instance"] or path[0]["instance"] or path[0]["pin"]
        if path[-1]["instance"] == "" and len(path) > 1:
            anchor = path[-2]["instance"]
        groups[(unit_of(anchor), classify(check))].append((slack, name, check))

    print(f"{arguments.title}: {len(ends)} ends under {arguments.slack_max:g} ps "
          f"(worst {min(s for s, _ in ends.values()):.1f} ps, total {sum(s for s, _ in ends.values()):.1f} ps)"
          if ends else f"{arguments.title}: no end under {arguments.slack_max:g} ps")
    if not ends:
        return
    print()
    print(".. list-table::\n   :header-rows: 1\n")
    header = ["unit", "class", "ends", "worst ps", "worst end", "start"]
    print("   * - " + "\n     - ".join(header))
    for (unit, kind), members in sorted(groups.items(), key=lambda item: min(m[0] for m in item[1])):
        members.sort(key=lambda member: member[0])
        slack, name, check = members[0]
        row = [unit, kind, str(len(members)), f"{slack:.1f}", f"``{name}``", f"``{check['startpoint']}``"]
        print("   * - " + "\n     - ".join(row))
    print()
    print("Make-up of each group's worst path (ps; launch and capture are clock arrivals, skew their difference):")
    print()
    print(".. list-table::\n   :header-rows: 1\n")
    header = ["end", "start at", "launch clock", "clock to Q", "macro clock to Q", "logic (cells)",
              "delay cells (cells)", "wires", "capture clock", "skew", "setup", "uncertainty", "slack"]
    print("   * - " + "\n     - ".join(header))
    for (unit, kind), members in sorted(groups.items(), key=lambda item: min(m[0] for m in item[1])):
        slack, name, check = min(members, key=lambda member: member[0])
        parts = make_up(check, arguments.period, input_delays)
        launch = parts["launch_clock"]
        capture = parts["capture_clock"]
        skew = None if launch is None or capture is None else capture - launch
        uncertainty = None
        if capture is not None:
            uncertainty = capture + arguments.period - parts["setup"] + parts["crpr"] - parts["required"]
        row = [f"``{name}``", ps(parts["start"]), ps(launch), ps(parts["clock_to_output"]),
               ps(parts["macro_clock_to_output"]), f"{parts['logic']:.1f} ({parts['logic_count']})",
               f"{parts['delay_cells']:.1f} ({parts['delay_cell_count']})", ps(parts["wires"]), ps(capture),
               ps(skew), ps(parts["setup"]), ps(uncertainty), ps(parts["slack"])]
        print("   * - " + "\n     - ".join(row))


if __name__ == "__main__":
    main()

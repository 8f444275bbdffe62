#!/usr/bin/env python3
# checks/power_groups.py SIGNOFF_OUT [--rst] [--hold-causes TABLE], SIGNOFF_OUT being the sign-off command's
# output folder of one design

import argparse
import collections
import json
import os
import re
import sys

# Sign-off adds a fixed power to each macro beside its Liberty figure, 2 mW for a 256-word macro and
# 0.8 mW for a smaller one.
MACRO_ADDERS = {
    "fakeram7_256x34": 2.0,
    "fakeram_256x128": 2.0,
    "fakeram_256x64": 2.0,
    "fakeram_32x46": 0.8,
    "fakeregfile_128x64": 0.8,
}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUT = re.compile(r"^(rd_out|rdata_out)\[\d+\]$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
THRESHOLD_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
ENABLE_FLOP = re.compile(r"\$_(S?DFFC?E|ALDFFE|DFFSRE)_")
TOLERANCE_MW = 0.01


class InputError(Exception):
    pass


def fail(message):
    print(f"POWER GROUPS FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def readable(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    return path


# inputs

def read_report(folder):
    with open(readable(os.path.join(folder, "report.json"))) as handle:
        try:
            figures = json.load(handle)["figures"]
        except (ValueError, KeyError) as error:
            raise InputError(f"report.json has no figures ({error})")
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]
    missing = [name for name in names if name not in figures]
    if missing:
        raise InputError(f"report.json lacks {', '.join(missing)}")
    return {name: float(figures[name]) for name in names}


def read_instances(folder):
    path = readable(os.path.join(folder, "power", "instances.tsv"))
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                values = [float(field) * 1e3 for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path} line {number} not parsed: {line.strip()[:120]}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise InputError(f"{path} line {number}: the parts do not add up to the total")
            instances[fields[0]] = (fields[1], values)
    if not instances:
        raise InputError(f"{path} holds no instance")
    return instances


def read_activity(folder):
    path = readable(os.path.join(folder, "activity", "activity.tcl"))
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            # the file ends with the loop that applies the rates in the timer
            if line.startswith("foreach {objects setter}"):
                break
            match = pattern.match(line.rstrip("\n"))
            try:
                if not match:
                    raise ValueError
                activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise InputError(f"{path} line {number} not parsed: {line.strip()[:120]}")
    return activity


def read_nets(folder):
    """Connections of every net of the DEF, and the names of the clock nets."""
    path = readable(os.path.join(folder, "layout", "final.def"))
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    nets = {}
    clock_nets = set()
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            text = line.strip()
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                current = plain(text.split()[1])
                nets[current] = []
                header = text.split("+", 1)
                nets[current].extend(connection.findall(header[0]))
                if len(header) > 1 and "USE CLOCK" in header[1]:
                    clock_nets.add(current)
                continue
            if current is None:
                continue
            if text.startswith("("):
                nets[current].extend(connection.findall(text.split("+", 1)[0]))
                if "USE CLOCK" in text:
                    clock_nets.add(current)
            elif text.startswith("+ USE CLOCK"):
                clock_nets.add(current)
    if not nets:
        raise InputError(f"{path}: no NETS section")
    return nets, clock_nets


def macro_pins(folder):
    """Pin names of each macro master, from the Liberty that the power check read."""
    pins = {}
    power = os.path.join(folder, "power")
    paths = sorted(name for name in os.listdir(power) if re.match(r"macro\d+\.lib$", name)) if os.path.isdir(power) else []
    if not paths:
        raise InputError(f"{power}: no macro Liberty")
    for name in paths:
        with open(os.path.join(power, name)) as handle:
            text = handle.read()
        cell = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", text)
        if not cell:
            raise InputError(f"{name}: no cell")
        pins[cell.group(1)] = re.findall(r"\b(?:pin|bus)\s*\(\s*(\w+)\s*\)", text)
    return pins


# grouping

def threshold(cell):
    match = THRESHOLD.search(cell)
    return THRESHOLD_NAMES[match.group(1)] if match else "other"


def role(name):
    for prefix, label in (("clkbuf_", "clock tree buffers"), ("clkload", "clock tree buffers"), ("hold", "hold cells"),
                          ("input", "input buffers"), ("output", "output buffers"), ("rebuffer", "repair buffers"),
                          ("load_slew", "slew buffers"), ("remap", "repair remaps"), ("FILLER", "fill and tap"),
                          ("TAP", "fill and tap"), ("PHY_EDGE", "fill and tap")):
        if name.startswith(prefix):
            return label
    if re.match(r"^_\d+_$", name):
        return "unnamed logic"
    return "other top-level cells"


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


def cell_group(name, cell, driven_clock):
    """The one cell group of an instance, in the order of the list."""
    if cell in MACRO_ADDERS:
        return "SRAM macros (Liberty)"
    if PHYSICAL.match(cell):
        return "fill, decap and tap"
    if cell.startswith("ICG"):
        return "clock gates"
    if driven_clock:
        return "clock tree buffers and inverters"
    if cell.startswith("HB") or name.startswith("hold"):
        return "hold delay cells"
    if FLOP.match(cell):
        size = re.match(r"^(SDFHx[1-4])_", cell)
        base = size.group(1) if size else ("DFF*" if cell.startswith("DFF") else "other sequential")
        return f"flops {base} {threshold(cell)}"
    if name.startswith("input") or name.startswith("output"):
        return "port buffers"
    return f"logic {threshold(cell)}"


def attribute(instances, nets):
    """Unit of each instance; unnamed logic goes to the unit that it feeds, as the unit area script does."""
    readers = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for net, pins in nets.items():
        sources = [inst for inst, pin in pins if inst != "PIN" and (pin in OUTPUT_PINS or MACRO_OUTPUT.match(pin))]
        sinks = [inst for inst, pin in pins if inst != "PIN" and not (pin in OUTPUT_PINS or MACRO_OUTPUT.match(pin))]
        for source in sources:
            readers[plain(source)].extend(plain(sink) for sink in sinks)
        for sink in sinks:
            drivers[plain(sink)].extend(plain(source) for source in sources)

    units = {}
    for name in instances:
        unit = unit_of(name)
        if unit is None and role(name) not in ("unnamed logic", "repair remaps"):
            unit = "iru"
        units[name] = unit
    for start in [name for name, unit in units.items() if unit is None]:
        stack = [start]
        visiting = set()
        while stack:
            current = stack[-1]
            if current not in visiting:
                visiting.add(current)
                stack.extend(reader for reader in readers[current] if units.get(reader, "iru") is None and reader not in visiting)
                continue
            stack.pop()
            if units[current] is not None:
                continue
            votes = collections.Counter(units.get(reader, "iru") for reader in readers[current])
            votes.pop(None, None)
            votes.pop("?", None)
            units[current] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0] if votes else "?"
    changed = True
    while changed:
        changed = False
        for name in [name for name, unit in units.items() if unit == "?"]:
            votes = collections.Counter(units.get(driver, "iru") for driver in drivers[name])
            votes.pop("?", None)
            if votes:
                units[name] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
                changed = True
    return {name: ("unknown" if unit == "?" else unit) for name, unit in units.items()}


# output

def table(title, header, rows, rst):
    print()
    if rst:
        print(f".. list-table:: {title}")
        print("   :header-rows: 1")
        print()
        for row in [header] + rows:
            for index, value in enumerate(row):
                print(f"   {'* -' if index == 0 else '  -'} {value}" if str(value) != "" else f"   {'* -' if index == 0 else '  -'}")
        return
    print(title)
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) if index == 0 else str(value).rjust(width)
                        for index, (value, width) in enumerate(zip(row, widths))))


def mw(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out", help="the sign-off command's output folder of the design")
    parser.add_argument("--rst", action="store_true", help="print list-tables")
    parser.add_argument("--hold-causes", help="the hold cause table of one session, to split the hold cells' power")
    arguments = parser.parse_args()
    folder = arguments.signoff_out
    rst = arguments.rst

    try:
        report = read_report(folder)
        instances = read_instances(folder)
        activity = read_activity(folder)
        nets, clock_nets = read_nets(folder)
        pins_of_macro = macro_pins(folder)
        causes = {}
        if arguments.hold_causes:
            with open(readable(arguments.hold_causes)) as handle:
                lines = handle.read().splitlines()
            for number, line in enumerate(lines[2:], start=3):
                fields = line.split("\t")
                if len(fields) not in (9, 10):
                    raise InputError(f"{arguments.hold_causes} line {number} not parsed")
                causes[fields[0]] = fields[2]
    except InputError as error:
        fail(str(error))

    failures = []

    # drivers of clock nets, output pins found by name and held to one driver a net
    clock_drivers = set()
    for net, pins in nets.items():
        sources = [plain(inst) for inst, pin in pins if inst != "PIN" and (pin in OUTPUT_PINS or MACRO_OUTPUT.match(pin))]
        if len(sources) > 1:
            failures.append(f"net {net} has {len(sources)} drivers by pin name")
        if net in clock_nets:
            clock_drivers.update(sources)
    unknown_drivers = clock_drivers - set(instances)
    if unknown_drivers:
        failures.append(f"{len(unknown_drivers)} clock drivers of the DEF are not in instances.tsv")

    macro_liberty = sum(values[3] for cell, values in instances.values() if cell in MACRO_ADDERS)
    macro_counts = collections.Counter(cell for cell, values in instances.values() if cell in MACRO_ADDERS)
    adders = sum(MACRO_ADDERS[cell] * count for cell, count in macro_counts.items())
    kinds = [sum(values[index] for cell, values in instances.values()) for index in range(4)]

    # a. sign-off's figures
    print(f"Power of {folder} on the workload at TT, in mW; macros carry sign-off's fixed adder "
          f"({adders:.1f} mW for {sum(macro_counts.values())} macros) beside their Liberty figure")
    rows = []
    for label, key, column in (("internal", "internal_power_mw", 0), ("switching", "switching_power_mw", 1),
                               ("leakage", "leakage_power_mw", 2)):
        rows.append([label, mw(report[key]), mw(kinds[column])])
    rows.append(["macro adders", mw(report["power_mw"] - report["internal_power_mw"] - report["switching_power_mw"]
                                    - report["leakage_power_mw"]), mw(adders)])
    rows.append(["total", mw(report["power_mw"]), mw(kinds[3] + adders)])
    table("power by kind", ["kind", "sign-off mW", "instances mW"], rows, rst)

    classes = collections.defaultdict(float)
    for name, (cell, values) in instances.items():
        if cell in MACRO_ADDERS:
            classes["macro"] += values[3]
        elif cell.startswith("ICG") or name in clock_drivers:
            classes["clock"] += values[3]
        elif FLOP.match(cell):
            classes["sequential"] += values[3]
        else:
            classes["combinational"] += values[3]
    classes["macro"] += adders
    rows = [[label, mw(report[f"{label}_power_mw"]), mw(classes[label])] for label in ("clock", "sequential", "combinational", "macro")]
    rows.append(["pad", mw(report["pad_power_mw"]), mw(0.0)])
    rows.append(["total", mw(report["power_mw"]), mw(sum(classes.values()))])
    table("power by class (instances: clock = clock gates and drivers of clock nets)", ["class", "sign-off mW", "instances mW"], rows, rst)

    # b. units
    units = attribute(instances, nets)
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0.0, 0, 0.0])
    for name, (cell, values) in instances.items():
        named = unit_of(name) or role(name)
        figures = by_unit[named]
        if cell in MACRO_ADDERS:
            figures[2] += 1
            figures[3] += values[3]
            figures[4] += MACRO_ADDERS[cell]
        else:
            figures[0] += 1
            figures[1] += values[3]
        if unit_of(name) is None and role(name) in ("unnamed logic", "repair remaps"):
            fed = by_unit[units[name]]
            fed[5] += 1
            fed[6] += values[3]
    rows = []
    order = sorted(by_unit, key=lambda unit: (not unit.startswith("u_"), -(by_unit[unit][1] + by_unit[unit][3] + by_unit[unit][4])))
    total = [0, 0.0, 0, 0.0, 0.0, 0, 0.0, 0.0]
    for unit in order:
        figures = by_unit[unit]
        if unit in ("unnamed logic", "repair remaps"):
            shown = [figures[0], mw(figures[1]), "", "", "", "", "", "in units"]
            unit_total = 0.0
        else:
            unit_total = figures[1] + figures[3] + figures[4] + figures[6]
            shown = [figures[0], mw(figures[1]), figures[2] or "", mw(figures[3]) if figures[2] else "",
                     mw(figures[4]) if figures[2] else "", figures[5] or "", mw(figures[6]) if figures[5] else "", mw(unit_total)]
        rows.append([unit] + shown)
        total = [a + b for a, b in zip(total, figures)] + [total[7] + unit_total]
    rows.append(["total", total[0], mw(total[1]), total[2], mw(total[3]), mw(total[4]), total[5], mw(total[6]), mw(total[7])])
    table("power by top-level instance; logic without a name of its own (unnamed logic, repair remaps) counts in the unit "
          "that it feeds, in the columns 'fed'",
          ["unit", "cells", "cells mW", "macros", "macro Liberty mW", "macro adders mW", "unnamed cells fed", "unnamed mW fed", "total mW"],
          rows, rst)
    if abs(total[7] - report["power_mw"]) > TOLERANCE_MW:
        failures.append(f"the units add up to {total[7]:.3f} mW, sign-off gives {report['power_mw']:.3f} mW")

    # c. cell groups
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    clock_by_name = 0
    clock_by_net = 0
    for name, (cell, values) in instances.items():
        group = cell_group(name, cell, name in clock_drivers)
        figures = groups[group]
        figures[0] += 1
        for index in range(4):
            figures[index + 1] += values[index]
        if group == "clock tree buffers and inverters":
            clock_by_net += 1
            clock_by_name += name.startswith("clkbuf_") or name.startswith("clkload")
    groups["SRAM macro adders"] = [0, 0.0, 0.0, 0.0, adders]

    def group_order(group):
        fixed = ["clock tree buffers and inverters", "clock gates"]
        if group in fixed:
            return (fixed.index(group), group)
        if group.startswith("flops"):
            return (2, group)
        rest = ["hold delay cells", "port buffers"]
        if group in rest:
            return (3 + rest.index(group), group)
        if group.startswith("logic"):
            return (5, group)
        return (6, group)

    rows = []
    total = [0, 0.0, 0.0, 0.0, 0.0]
    for group in sorted(groups, key=group_order):
        figures = groups[group]
        rows.append([group, figures[0] or "", mw(figures[1]), mw(figures[2]), mw(figures[3]), mw(figures[4]),
                     f"{100.0 * figures[4] / report['power_mw']:.1f}"])
        total = [a + b for a, b in zip(total, figures)]
    rows.append(["total", total[0], mw(total[1]), mw(total[2]), mw(total[3]), mw(total[4]), "100.0"])
    table("power by cell group (clock tree: drivers of the DEF's clock nets other than clock gates; "
          "hold delay cells: HB masters and hold* instances)",
          ["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "% of total"], rows, rst)
    hold_names = sum(1 for name, (cell, values) in instances.items() if name.startswith("hold"))
    hold_masters = collections.Counter(role(name) for name, (cell, values) in instances.items() if cell.startswith("HB"))
    print(f"note  {clock_by_net} clock-tree cells drive clock nets, {clock_by_name} of them named clkbuf_* or clkload*")
    print(f"note  hold delay cells: {sum(hold_masters.values())} HB cells "
          f"({', '.join(f'{count} {label}' for label, count in hold_masters.most_common())}), {hold_names} hold* instances, "
          f"{groups['hold delay cells'][0]} in the union")
    if abs(total[4] - report["power_mw"]) > TOLERANCE_MW:
        failures.append(f"the groups add up to {total[4]:.3f} mW, sign-off gives {report['power_mw']:.3f} mW")
    else:
        print(f"note  the groups add up to {total[4]:.3f} mW against sign-off's {report['power_mw']:.3f} mW")

    by_threshold = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, values) in instances.items():
        if cell in MACRO_ADDERS or PHYSICAL.match(cell):
            continue
        figures = by_threshold[threshold(cell)]
        figures[0] += 1
        figures[1] += values[2]
        figures[2] += values[3]
    table("standard cells by threshold voltage, fill and tap left out", ["threshold", "cells", "leakage mW", "total mW"],
          [[key, figures[0], mw(figures[1]), mw(figures[2])] for key, figures in sorted(by_threshold.items())], rst)

    if causes:
        # A table of another layout, or a cut copy, would split only part of the hold cells' power.
        delay_cells = {name for name, (cell, values) in instances.items() if cell.startswith("HB") or name.startswith("hold")}
        untimed = sorted(delay_cells - set(causes))
        if untimed:
            failures.append(f"hold cause table lacks {len(untimed)} of the {len(delay_cells)} delay cells of instances.tsv "
                            f"({', '.join(untimed[:3])})")
        by_cause = collections.defaultdict(lambda: [0, 0.0])
        for name, cause in causes.items():
            if name not in instances:
                failures.append(f"hold cause table names {name}, which instances.tsv lacks")
                continue
            by_cause[cause][0] += 1
            by_cause[cause][1] += instances[name][1][3]
        table("hold delay cells by cause", ["cause", "cells", "mW"],
              [[cause, figures[0], mw(figures[1])] for cause, figures in sorted(by_cause.items())], rst)

    # d. flops, free-running or gated, by the toggle rate of their clock pin
    port_rates = {port: activity[port][0] for port in ("clk", "fab_clk") if port in activity}
    if "clk" not in port_rates:
        failures.append("activity.tcl has no rate for the port clk")
        port_rates["clk"] = 2.3e9
    flops = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    idle = [0, 0.0]
    missing_clock = 0
    for name, (cell, values) in instances.items():
        if not FLOP.match(cell):
            continue
        rate = activity.get(f"{name}.CLK")
        if rate is None:
            missing_clock += 1
            continue
        free = any(rate[0] >= 0.99 * port for port in port_rates.values() if abs(rate[0] - port) <= 0.01 * port)
        kind = "gated" if not free else "free enable" if ENABLE_FLOP.search(name) else "free"
        unit = unit_of(name) or "iru"
        flops[unit][kind][0] += 1
        flops[unit][kind][1] += values[3]
        output = activity.get(f"{name}.QN") or activity.get(f"{name}.Q")
        if free and output is not None and output[0] < 0.01 * rate[0]:
            idle[0] += 1
            idle[1] += values[3]
            flops[unit]["free idle"][0] += 1
            flops[unit]["free idle"][1] += values[3]
    if missing_clock:
        failures.append(f"{missing_clock} flops have no clock pin activity")
    kinds_shown = ["free", "free enable", "gated", "free idle"]
    rows = []
    total = collections.defaultdict(lambda: [0, 0.0])
    for unit in sorted(flops, key=lambda unit: -sum(figures[1] for figures in flops[unit].values())):
        row = [unit]
        for kind in kinds_shown:
            figures = flops[unit][kind]
            row += [figures[0], mw(figures[1])]
            total[kind][0] += figures[0]
            total[kind][1] += figures[1]
        rows.append(row)
    rows.append(["total"] + [value for kind in kinds_shown for value in (total[kind][0], mw(total[kind][1]))])
    rates = ", ".join(f"{port} {rate:.5g}/s" for port, rate in port_rates.items())
    table(f"flops by clock pin toggle rate: free-running within 1% of their clock port's rate ({rates}), gated below; "
          "free enable: a synthesized enable flop ($_DFFE_ and kin); free idle: free-running flops, enable or not, "
          "whose output changes on under 1% of their clock edges",
          ["unit"] + [f"{kind} {what}" for kind in kinds_shown for what in ("cells", "mW")], rows, rst)
    print(f"note  {idle[0]} free-running flops ({idle[1]:.3f} mW) change their output in under 1% of their clock edges")

    # e. macros
    clock_rate = port_rates["clk"]
    by_master = collections.defaultdict(lambda: {"count": 0, "kinds": [0.0, 0.0, 0.0, 0.0], "clock": [], "enable": [], "write": []})
    for name, (cell, values) in instances.items():
        if cell not in MACRO_ADDERS:
            continue
        entry = by_master[cell]
        entry["count"] += 1
        entry["kinds"] = [a + b for a, b in zip(entry["kinds"], values)]
        pins = pins_of_macro.get(cell, [])
        if "clk" in pins:
            clocks, enable, write = ["clk"], "ce_in", "we_in"
        else:
            clocks, enable, write = ["rclk", "wclk"], "ren_in", "wen_in"
        for pin in clocks + [enable, write]:
            if pin not in pins:
                failures.append(f"{cell}: no pin {pin} in its Liberty")
            elif f"{name}.{pin}" not in activity:
                failures.append(f"{name}.{pin}: no activity")
        if failures:
            continue
        entry["clock"].append(max(activity[f"{name}.{pin}"][0] for pin in clocks) / clock_rate)
        entry["enable"].append(activity[f"{name}.{enable}"][1])
        entry["write"].append(activity[f"{name}.{write}"][1])
        entry["pins"] = "/".join(clocks + [enable, write])

    def mean(values):
        return sum(values) / len(values) if values else 0.0

    rows = []
    for cell in sorted(by_master, key=lambda cell: -by_master[cell]["kinds"][3]):
        entry = by_master[cell]
        adder = MACRO_ADDERS[cell] * entry["count"]
        internal, switching, leakage, liberty = entry["kinds"]
        rows.append([cell, entry["count"], mw(internal), mw(switching), mw(leakage), mw(liberty), mw(adder), mw(liberty + adder),
                     f"{liberty / adder:.2f}" if adder else "", f"{100 * mean(entry['clock']):.1f}", f"{100 * mean(entry['enable']):.1f}",
                     f"{100 * mean(entry['write']):.1f}", entry.get("pins", "")])
    total = [sum(by_master[cell]["kinds"][index] for cell in by_master) for index in range(4)]
    rows.append(["total", sum(entry["count"] for entry in by_master.values()), mw(total[0]), mw(total[1]), mw(total[2]),
                 mw(total[3]), mw(adders), mw(total[3] + adders), f"{total[3] / adders:.2f}" if adders else "", "", "", "", ""])
    table(f"SRAM macros: Liberty power (typical view only, an estimate) and sign-off's adder, and the share of "
          f"{clock_rate:.5g}/s clock cycles in which the macro's clock toggles and its enable and write pins are high, "
          "averaged over the macros of a kind",
          ["macro", "count", "internal mW", "switching mW", "leakage mW", "Liberty mW", "adder mW", "total mW",
           "Liberty / adder", "clocked %", "enabled %", "write %", "pins"], rows, rst)

    print()
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"POWER GROUPS FAIL ({len(failures)})")
        sys.exit(1)
    print("POWER GROUPS PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import spare_rules
from gated_flops import Netlist, NetlistError, UsedSparesError, read_liberty, read_used_spares, used_spare_faults

WORKLOADS = {"full": "workload", "backoff": "backoff", "idle": "idle"}
TOTAL_TOLERANCE = 0.001
CANDIDATE_RATIO = 0.8
LIST_LENGTH = 10

LANES = 4
UNITS = (["ingress", "config", "NCO"] + [f"CORDIC lane {lane}" for lane in range(LANES)] +
         ["split", "main tables", "peak tables", "main phase sums", "peak phase sums",
          "main_amp_line", "peak_amp_line", "peak_phase_line", "egress", "clip transport", "reset synchronizer",
          "spares", "scan_en tree", "shared clock trunk", "other"])

CLASSES = ["clock tree to the gates", "clock gates and gated branches", "SRAM clock buffers",
           "flops", "logic", "hold buffers", "scan_en buffers", "spare cells"]
CLOCK_BUFFER_CLASSES = CLASSES[:3]
# the spares that a fix rewired, with the clock buffers that serve them alone, whose switching is
# the fix's function
FIX_CLASS = "fix logic"

# the spare class: spare groups, gates and their enables, and the clock buffers that serve spare
# gates alone
SPARE_CELL = re.compile("|".join(pattern.pattern for pattern in
                                 (spare_rules.SPARE_NAME, spare_rules.GATE_NAME, spare_rules.ENABLE_NAME)))
# In function a spare cell only leaks, except for the clock pin of a spare gate and the SI pin of
# a spare flop, which its neighbour in the chain toggles. Any switching of a spare output, the
# gated clock and the enable included, means a group or gate is not at rest. The limit is the
# report's rounding.
SPARE_SWITCHING_LIMIT_MW = 1e-6

UNIT_NAMES = [
    (re.compile(r"lane_path\[(\d+)\]\.cordic\."), lambda match: f"CORDIC lane {match.group(1)}"),
    (re.compile(r"lane_path\[\d+\]\.split\."), "split"),
    (re.compile(r"lane_path\[\d+\]\.main_table\.|main_group_gate\."), "main tables"),
    (re.compile(r"lane_path\[\d+\]\.peak_table\.|peak_group_gate\."), "peak tables"),
    (re.compile(r"lane_path\[\d+\]\.main_phase_sum\."), "main phase sums"),
    (re.compile(r"lane_path\[\d+\]\.peak_phase_sum\."), "peak phase sums"),
    (re.compile(r"ingress\."), "ingress"),
    (re.compile(r"config_unit\."), "config"),
    (re.compile(r"nco\."), "NCO"),
    (re.compile(r"(main_amp_line|peak_amp_line|peak_phase_line)\."), lambda match: match.group(1)),
    (re.compile(r"egress\."), "egress"),
    (re.compile(r"clip_(gate\.|pulse|reset)"), "clip transport"),
    (re.compile(r"reset_sync\.|reset_in\$"), "reset synchronizer"),
    (re.compile(r"scan_en_buffer"), "scan_en tree"),
    (SPARE_CELL, "spares"),
]

PORT_UNITS = {"am_main_code": "egress", "am_peak_code": "egress", "pm_main_code": "egress",
              "pm_peak_code": "egress", "st_data": "config", "st_valid": "config"}

HOLD_BUFFER = re.compile(r"hold\d+$")
SRAM_CLOCK_BUFFER = re.compile(r"sram_clock_buffer_\d+$")
SCAN_ENABLE_BUFFER = re.compile(r"scan_en_buffer")


class BreakdownError(Exception):
    pass


def unit_by_name(name):
    for pattern, unit in UNIT_NAMES:
        match = pattern.match(name)
        if match:
            return unit(match) if callable(unit) else unit
    return None


def read_power(directory, test):
    """Instance power in mW, its internal, switching and leakage parts, and report_power's own
    standard-cell and macro totals."""
    cells_path = Path(directory) / f"{test}_cells.json"
    total_path = Path(directory) / f"{test}_total.json"
    power = {}
    parts = {}
    for row in json.loads(cells_path.read_text()):
        name = row["name"].replace("\\", "")
        if name in power:
            raise BreakdownError(f"{cells_path}: {name} appears twice")
        power[name] = 1000.0 * float(row["total"])
        parts[name] = {part: 1000.0 * float(row[part]) for part in ("internal", "switching", "leakage")}
    groups = json.loads(total_path.read_text())
    try:
        total = groups["Total"]["total"]
        macro = groups["Macro"]["total"]
        pad = groups["Pad"]["total"]
    except KeyError as missing:
        raise BreakdownError(f"{total_path}: no group {missing}")
    return power, parts, 1000.0 * (total - macro - pad), 1000.0 * macro


def connectivity(netlist, cells):
    driven = set()
    loads = defaultdict(list)
    for name, inst in netlist.instances.items():
        pins = cells[inst["master"]]["pins"]
        for pin, nets in inst["pins"].items():
            direction = pins.get(pin)
            if direction is None:
                raise BreakdownError(f"{name} ({inst['master']}) has no pin {pin} in Liberty")
            for net in nets:
                net = netlist.resolve(net)
                if net.startswith("const:"):
                    continue
                if direction == "output":
                    if net in driven:
                        raise BreakdownError(f"net {net} has two drivers")
                    driven.add(net)
                else:
                    loads[net].append((name, pin))
    return loads


def output_nets(netlist, cells, name):
    inst = netlist.instances[name]
    pins = cells[inst["master"]]["pins"]
    for pin, nets in inst["pins"].items():
        if pins[pin] == "output":
            for net in nets:
                yield netlist.resolve(net)


def trace_clock(netlist, cells, loads, macros):
    """Buffers of the clock network, each with the sinks below it and whether a gate lies above."""
    buffers = {}
    gates = {}
    strays = Counter()
    root = netlist.resolve("clk")
    pending = [(root, None, False)]
    while pending:
        net, parent, gated = pending.pop()
        for name, pin in loads.get(net, []):
            inst = netlist.instances[name]
            cell = cells[inst["master"]]
            if inst["master"] in macros:
                sink = ("sink", name)
            elif cell["kind"] == "gate" and pin != cell["gate_enable"]:
                gates[name] = parent
                sink = ("sink", name)
                for out in output_nets(netlist, cells, name):
                    pending.append((out, name, True))
            elif cell["kind"] == "ff" and pin == cell["clock"]:
                sink = ("sink", name)
            elif cell["kind"] in ("buffer", "inverter"):
                if name in buffers:
                    raise BreakdownError(f"clock buffer {name} reached twice")
                buffers[name] = {"parent": parent, "gated": gated, "children": []}
                sink = ("buffer", name)
                for out in output_nets(netlist, cells, name):
                    pending.append((out, name, gated))
            else:
                strays[f"{inst['master']} pin {pin}"] += 1
                continue
            if parent in buffers:
                buffers[parent]["children"].append(sink)
    return buffers, gates, strays


def clock_buffer_units(buffers, unit_of):
    """Units of the sinks below each clock buffer, taken leaves first."""
    units = {}
    for name in sorted(buffers, key=lambda name: depth(buffers, name), reverse=True):
        found = set()
        for kind, child in buffers[name]["children"]:
            found |= {unit_of(child)} if kind == "sink" else units[child]
        units[name] = found
    return units


def depth(buffers, name):
    count = 0
    while buffers[name]["parent"] in buffers:
        name = buffers[name]["parent"]
        count += 1
    return count


def logic_units(netlist, cells, loads, named, macros, output_ports):
    """Unit of every unnamed cell by majority over the loads of its outputs, followed
    through other unnamed cells until a named cell, a macro or an output port."""
    resolved = {}
    state = {}

    def endpoint(name):
        if name in named:
            return named[name]
        if netlist.instances[name]["master"] in macros:
            return unit_by_name(name) or "other"
        return None

    for start in netlist.instances:
        if start in named or start in resolved:
            continue
        if netlist.instances[start]["master"] in macros:
            continue
        stack = [start]
        while stack:
            name = stack[-1]
            if state.get(name) is None:
                state[name] = "open"
                for net in output_nets(netlist, cells, name):
                    for load, _ in loads.get(net, []):
                        if endpoint(load) is None and load not in resolved and state.get(load) is None:
                            stack.append(load)
                continue
            stack.pop()
            if name in resolved:
                continue
            votes = Counter()
            direct = Counter()
            for net in output_nets(netlist, cells, name):
                port = output_ports.get(net)
                if port is not None:
                    votes[port] += 1
                    direct[port] += 1
                for load, _ in loads.get(net, []):
                    unit = endpoint(load)
                    if unit is not None:
                        direct[unit] += 1
                    else:
                        unit = resolved.get(load)
                    if unit is not None:
                        votes[unit] += 1
            if votes:
                resolved[name] = max(votes, key=lambda unit: (votes[unit], direct[unit], -UNITS.index(unit)))
            else:
                resolved[name] = "other"
            state[name] = "done"
    return resolved


def table(title, rows, power, order):
    lines = [title, f"{'':42s} {'full mW':>9s} {'back-off mW':>12s} {'idle mW':>9s} {'back-off/full':>14s}"]
    sums = {workload: 0.0 for workload in WORKLOADS}
    for row in order:
        figures = {workload: sum(power[workload][name] for name in rows.get(row, ())) for workload in WORKLOADS}
        for workload in WORKLOADS:
            sums[workload] += figures[workload]
        lines.append(format_row(row, figures, len(rows.get(row, ()))))
    lines.append(format_row("total", sums, sum(len(names) for names in rows.values())))
    return lines, sums


def format_row(label, figures, count):
    ratio = f"{100.0 * figures['backoff'] / figures['full']:.1f}%" if figures["full"] > 0 else "-"
    label = f"{label} ({count})"
    return f"{label:42s} {figures['full']:9.3f} {figures['backoff']:12.3f} {figures['idle']:9.3f} {ratio:>14s}"


def gate_above(buffers, name):
    """The clock gate above a clock buffer, or None on the ungated tree."""
    parent = buffers[name]["parent"]
    while parent in buffers:
        parent = buffers[parent]["parent"]
    return parent


def attribute(netlist, cells, macros, standard, used=frozenset()):
    """Unit and class of every standard cell, with the clock network that the classes follow."""
    loads = connectivity(netlist, cells)
    output_ports = {}
    for port in netlist.outputs:
        for net in netlist.bits([("id", port)]):
            output_ports[netlist.resolve(net)] = PORT_UNITS.get(port, "other")

    buffers, gates, strays = trace_clock(netlist, cells, loads, macros)
    named = {}
    for name in standard:
        if name in buffers or HOLD_BUFFER.match(name):
            continue
        unit = unit_by_name(name)
        if unit is not None:
            named[name] = unit
    unnamed_gates = [name for name in gates if name not in named]
    if unnamed_gates:
        raise BreakdownError(f"clock gate {unnamed_gates[0]} has no unit in its name")

    sink_unit = {}
    for name in netlist.instances:
        sink_unit[name] = named.get(name) or unit_by_name(name) or "other"
    below = clock_buffer_units(buffers, sink_unit.get)
    spare_buffers = {name for name, units in below.items() if units == {"spares"}}
    fix_buffers = {name for name, sinks in clock_buffer_units(buffers, lambda sink: sink in used).items() if sinks == {True}}
    fix_buffers |= {name for name in buffers if buffers[name]["gated"] and gate_above(buffers, name) in used}

    fixed = dict(named)
    for name, units in below.items():
        fixed[name] = next(iter(units)) if len(units) == 1 else "shared clock trunk"
    logic = logic_units(netlist, cells, loads, fixed, macros, output_ports)

    unit_of = {}
    class_of = {}
    for name in standard:
        unit = fixed.get(name) or logic.get(name)
        if unit is None:
            raise BreakdownError(f"{name} was given no unit")
        kind = cells[netlist.instances[name]["master"]]["kind"]
        if name in used or name in fix_buffers:
            group = FIX_CLASS
        elif SPARE_CELL.match(name) or name in spare_buffers:
            group = "spare cells"
        elif SCAN_ENABLE_BUFFER.match(name):
            group = "scan_en buffers"
        elif SRAM_CLOCK_BUFFER.match(name):
            group = "SRAM clock buffers"
        elif HOLD_BUFFER.match(name):
            group = "hold buffers"
        elif kind == "gate" or (name in buffers and buffers[name]["gated"]):
            group = "clock gates and gated branches"
        elif name in buffers:
            group = "clock tree to the gates"
        elif kind in ("ff", "latch"):
            group = "flops"
        else:
            group = "logic"
        unit_of[name] = unit
        class_of[name] = group

    return unit_of, class_of, buffers, gates, strays


def spare_power(names, buffers, parts):
    """Spare cells by kind, and those whose outputs switch in some workload."""
    kinds = {"spare logic and ties": [], "spare flops": [], "spare gates": [], "spare gate enables": [],
             "spare gated clock buffers": [], "clock buffers to spare gates only": []}
    for name in names:
        match = spare_rules.SPARE_NAME.match(name)
        if match:
            kinds["spare flops" if match.group(2) == "flop" else "spare logic and ties"].append(name)
        elif spare_rules.GATE_NAME.match(name):
            kinds["spare gates"].append(name)
        elif spare_rules.ENABLE_NAME.match(name):
            kinds["spare gate enables"].append(name)
        elif buffers[name]["gated"]:
            kinds["spare gated clock buffers"].append(name)
        else:
            kinds["clock buffers to spare gates only"].append(name)

    # the logic, ties and enables have constant inputs as well, so they draw no internal power either
    faults = []
    for kind in ("spare logic and ties", "spare flops", "spare gates", "spare gate enables", "spare gated clock buffers"):
        for name in kinds[kind]:
            dynamic = {workload: parts[workload][name]["switching"] for workload in WORKLOADS}
            if kind in ("spare logic and ties", "spare gate enables"):
                dynamic = {workload: value + parts[workload][name]["internal"] for workload, value in dynamic.items()}
            if max(dynamic.values()) > SPARE_SWITCHING_LIMIT_MW:
                detail = ", ".join(f"{1000.0 * value:.4f} uW {workload}" for workload, value in dynamic.items())
                faults.append(f"{name} is not at rest: {detail}")
    return kinds, faults


def fix_power(names):
    """The used spares and their clock buffers by kind."""
    kinds = {"fix logic and ties": [], "fix flops": [], "fix clock gates": [], "fix gate enables": [],
             "fix clock buffers": []}
    for name in names:
        match = spare_rules.SPARE_NAME.match(name)
        if match:
            kinds["fix flops" if match.group(2) == "flop" else "fix logic and ties"].append(name)
        elif spare_rules.GATE_NAME.match(name):
            kinds["fix clock gates"].append(name)
        elif spare_rules.ENABLE_NAME.match(name):
            kinds["fix gate enables"].append(name)
        else:
            kinds["fix clock buffers"].append(name)
    return kinds


def main():
    parser = argparse.ArgumentParser(description="standard-cell power of the three workloads by unit and by class")
    parser.add_argument("directory", help="folder with the instance and total power reports of each workload")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="okabena_dtx")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="+", required=True)
    parser.add_argument("--json", help="write the figures here as well")
    parser.add_argument("--used-spares", metavar="FILE", help="spares that a fix rewired, reported as the fix's logic")
    args = parser.parse_args()

    try:
        return breakdown(args)
    except (OSError, ValueError, KeyError, NetlistError, BreakdownError, UsedSparesError) as error:
        print(f"power breakdown: FAIL, {error}", file=sys.stderr)
        return 1


def breakdown(args):
    cells = read_liberty(args.liberty + args.macro_liberty)
    macros = set(read_liberty(args.macro_liberty))
    netlist = Netlist(args.netlist, args.top)
    used = read_used_spares(args.used_spares)
    listed = used_spare_faults(used, {name: inst["master"] for name, inst in netlist.instances.items()})
    if listed:
        raise BreakdownError(f"the list of used spares does not fit the netlist: {'; '.join(listed[:4])}")
    for name in [name for name, inst in netlist.instances.items() if not inst["pins"]]:
        del netlist.instances[name]
    unknown = sorted({inst["master"] for inst in netlist.instances.values()} - set(cells))
    if unknown:
        raise BreakdownError(f"no Liberty view of {', '.join(unknown[:5])}")
    classes = CLASSES + [FIX_CLASS] if used else CLASSES
    standard = sorted(name for name, inst in netlist.instances.items() if inst["master"] not in macros)

    power = {}
    parts = {}
    reported = {}
    reported_macro = {}
    for workload, test in WORKLOADS.items():
        instances, parts[workload], reported[workload], reported_macro[workload] = read_power(args.directory, test)
        missing = [name for name in netlist.instances if name not in instances]
        if missing:
            raise BreakdownError(f"{test}: no instance power for {len(missing)} cells, {missing[0]} among them")
        stray = [name for name, value in instances.items() if name not in netlist.instances and value != 0.0]
        if stray:
            raise BreakdownError(f"{test}: power for {len(stray)} cells outside the netlist, {stray[0]} among them")
        power[workload] = instances

    unit_of, class_of, buffers, gates, strays = attribute(netlist, cells, macros, standard, set(used))
    unit_rows = defaultdict(list)
    class_rows = defaultdict(list)
    for name in standard:
        unit_rows[unit_of[name]].append(name)
        class_rows[class_of[name]].append(name)

    print(f"netlist {args.netlist}: {len(standard)} standard cells and {len(netlist.instances) - len(standard)} macros "
          f"attributed, {len(buffers)} clock buffers, {len(gates)} clock gates")
    if strays:
        for what, count in strays.most_common():
            print(f"clock reaches a data pin: {count} x {what}")
    print()

    lines, unit_sums = table("power by unit", unit_rows, power, UNITS)
    print("\n".join(lines))
    print()
    lines, class_sums = table("power by class", class_rows, power, classes)
    print("\n".join(lines))
    print()

    failed = False
    macro_cells = [name for name, inst in netlist.instances.items() if inst["master"] in macros]
    for workload, test in WORKLOADS.items():
        macro_sum = sum(power[workload][name] for name in macro_cells)
        for label, attributed, expected in (("standard cells", unit_sums[workload], reported[workload]),
                                            ("by class", class_sums[workload], reported[workload]),
                                            ("macros", macro_sum, reported_macro[workload])):
            error = abs(attributed - expected) / expected if expected else abs(attributed)
            verdict = "ok" if error <= TOTAL_TOLERANCE else "MISMATCH"
            failed |= verdict != "ok"
            print(f"total {test:8s} {label:15s} attributed {attributed:9.4f} mW, report_power {expected:9.4f} mW, "
                  f"difference {100.0 * error:.4f}% {verdict}")
    print()

    always_on = class_rows["clock tree to the gates"]
    print(f"always-on clock tree to the gates: {len(always_on)} buffers, "
          f"{sum(power['idle'][name] for name in always_on):.3f} mW idle, "
          f"{sum(power['full'][name] for name in always_on):.3f} mW full load")
    print("clock buffers by class:")
    for group in CLOCK_BUFFER_CLASSES:
        masters = Counter(netlist.instances[name]["master"] for name in class_rows[group]
                          if cells[netlist.instances[name]["master"]]["kind"] != "gate")
        detail = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
        print(f"  {group:32s} {sum(masters.values()):5d}  {detail}")
    print()

    spare_kinds, spare_faults = spare_power(class_rows["spare cells"], buffers, parts)
    print("spare cells by kind (full, back-off, idle mW)")
    for kind, names in spare_kinds.items():
        figures = {workload: sum(power[workload][name] for name in names) for workload in WORKLOADS}
        print(format_row(kind, figures, len(names)))
    for kind, names in spare_kinds.items():
        leakage = sum(parts["full"][name]["leakage"] for name in names)
        internal = sum(parts["full"][name]["internal"] for name in names)
        switching = sum(parts["full"][name]["switching"] for name in names)
        print(f"  {kind:40s} full load: leakage {1000.0 * leakage:8.3f} uW, internal {1000.0 * internal:8.3f} uW, "
              f"switching {1000.0 * switching:8.3f} uW")
    for fault in spare_faults[:LIST_LENGTH]:
        print(fault)
    print()

    fix_kinds = fix_power(class_rows[FIX_CLASS])
    if used:
        print(f"{FIX_CLASS} by kind, the {len(used)} used spares and the clock buffers that serve them alone "
              f"(full, back-off, idle mW)")
        for kind, names in fix_kinds.items():
            figures = {workload: sum(power[workload][name] for name in names) for workload in WORKLOADS}
            print(format_row(kind, figures, len(names)))
        for kind, names in fix_kinds.items():
            leakage, internal, switching = (sum(parts["full"][name][part] for name in names)
                                            for part in ("leakage", "internal", "switching"))
            print(f"  {kind:40s} full load: leakage {1000.0 * leakage:8.3f} uW, internal {1000.0 * internal:8.3f} uW, "
                  f"switching {1000.0 * switching:8.3f} uW")
        print()

    def candidates(keys, figure):
        chosen = [key for key in keys if figure(key, "full") > 0
                  and figure(key, "backoff") >= CANDIDATE_RATIO * figure(key, "full")]
        return sorted(chosen, key=lambda key: figure(key, "full"), reverse=True)[:LIST_LENGTH]

    pairs = defaultdict(list)
    for name in standard:
        pairs[(unit_of[name], class_of[name])].append(name)
    pair_power = {key: {workload: sum(power[workload][name] for name in names) for workload in WORKLOADS}
                  for key, names in pairs.items()}
    print("power by unit and class (full, back-off, idle mW)")
    for unit in UNITS:
        for group in classes:
            if (unit, group) in pairs:
                print(format_row(f"{unit}, {group}", pair_power[(unit, group)], len(pairs[(unit, group)])))
    print()
    print(f"largest unit and class pairs with back-off at least {100 * CANDIDATE_RATIO:.0f}% of full load")
    for key in candidates(pair_power, lambda key, workload: pair_power[key][workload]):
        figures = pair_power[key]
        print(format_row(f"{key[0]}, {key[1]}", figures, len(pairs[key])))
    print()
    print(f"largest cells with back-off at least {100 * CANDIDATE_RATIO:.0f}% of full load")
    for name in candidates(standard, lambda name, workload: power[workload][name]):
        figures = {workload: power[workload][name] for workload in WORKLOADS}
        print(f"{format_row(name, figures, 1)}  {netlist.instances[name]['master']}, {unit_of[name]}, {class_of[name]}")
    print()

    if args.json:
        figures = {
            "netlist": args.netlist,
            "reported_mw": reported,
            "units": {row: {workload: sum(power[workload][name] for name in unit_rows.get(row, ()))
                            for workload in WORKLOADS} for row in UNITS},
            "classes": {row: {workload: sum(power[workload][name] for name in class_rows.get(row, ()))
                              for workload in WORKLOADS} for row in classes},
            "clock_buffers": {group: len([name for name in class_rows[group] if name in buffers])
                              for group in CLOCK_BUFFER_CLASSES},
            "spare_kinds": {kind: {workload: sum(power[workload][name] for name in names) for workload in WORKLOADS}
                            for kind, names in spare_kinds.items()},
            "unit_classes": {f"{unit}, {group}": pair_power[(unit, group)]
                             for unit in UNITS for group in classes if (unit, group) in pairs},
            "cells": {name: [unit_of[name], class_of[name]] for name in standard},
        }
        if used:
            figures["fix_kinds"] = {kind: {workload: sum(power[workload][name] for name in names) for workload in WORKLOADS}
                                    for kind, names in fix_kinds.items()}
        Path(args.json).write_text(json.dumps(figures, indent=1) + "\n")

    if spare_faults:
        print(f"power breakdown: FAIL, spare cells switch in function ({len(spare_faults)})")
    if failed:
        print("power breakdown: FAIL, the attributed totals differ from report_power's")
    if failed or spare_faults:
        return 1
    print("power breakdown: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

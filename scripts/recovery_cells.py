#!/usr/bin/env python3
"""Cells of a netlist that the threshold recovery of the ECO may move from LVT to RVT."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from gated_flops import Netlist, NetlistError, read_liberty
from power_breakdown import BreakdownError, attribute, connectivity, output_nets

# the peaking branch draws mostly at full load, so a cut there raises the back-off share
PEAKING_UNITS = {"peak tables", "peak phase sums", "peak_amp_line", "peak_phase_line"}
CLASSES = {"flops", "logic", "hold buffers"}

# The RVT view at FF (a later issue of the file, by its library name) splits the A and B arcs
# of these cells by condition, where SS and TT have one arc each. A timer with the three
# corners loaded then passes the FF arcs by, so the flow could not time their hold.
BARRED = {"XOR2xp5", "XOR2x1", "XOR2x2", "XNOR2xp5", "XNOR2x1", "XNOR2x2", "HAxp5"}

# Port registers, the logic between them and the pins, and the enables of the gates that clock
# them stay LVT, because the port budgets leave them no slack to give back and the input ones
# arrive late from the parent's side of the interface (design review, finding S3).
INPUT_PORTS = ("bb_valid", "bb_cfg", "bb_data")
# spares keep the masters they were placed with, so that a metal-only fix finds them as drawn
SPARE = re.compile(r"^spare_(\d+_[a-z0-9]+_\d+|gate_\d+|gate_\d+_enable)$")

OUTPUT_PORTS = ("st_valid", "st_data", "am_main_code", "am_peak_code", "pm_main_code", "pm_peak_code")

# A metal-only fix can neither resize nor swap a threshold, so the logic where fixes land keeps
# its LVT slack for a spare gate and its wire (the specification, section Spare cells). A class
# holds registers with the logic of their data inputs back to the previous registers, and the
# gate enables take the registers at the sources of their cones as well.
FIX_SITE_REGISTERS = (
    ("status registers", re.compile(r"^config_unit\.(status_|st_|read_data)")),
    ("configuration unit", re.compile(r"^config_unit\.")),
    ("valid and active flags", re.compile(r"(valid|active)[^.]*$")),
)
# the row selects of the alignment lines, the lines' output registers behind the beat select
# and lane rotation, and egress's code registers behind the mute and phase ring selects
OUTPUT_SELECTS = re.compile(r"^((main_amp|peak_amp|peak_phase)_line\.((near|far)_select|lane_stage\[\d+\]\.aligned)"
                            r"|egress\.(slot_count|lane_stage\[\d+\]\.(am|pm)_(main|peak)_lane))")


def port_cells(netlist, cells, macros):
    loads = connectivity(netlist, cells)
    drivers = {}
    for name in netlist.instances:
        if netlist.instances[name]["master"] in macros:
            continue
        for net in output_nets(netlist, cells, name):
            drivers[net] = name

    def kind(name):
        return cells[netlist.instances[name]["master"]]["kind"]

    def input_nets(name):
        pins = cells[netlist.instances[name]["master"]]["pins"]
        for pin, nets in netlist.instances[name]["pins"].items():
            if pins[pin] == "input":
                for net in nets:
                    yield pin, netlist.resolve(net)

    kept = set()
    gates = set()

    # forward from the inputs to the first registers
    stack = []
    for port in INPUT_PORTS:
        if port not in netlist.inputs:
            raise BreakdownError(f"no input port {port}")
        for net in netlist.bits([("id", port)]):
            stack.extend(load for load, _ in loads.get(netlist.resolve(net), []))
    while stack:
        name = stack.pop()
        if name in kept or netlist.instances[name]["master"] in macros:
            continue
        kept.add(name)
        if kind(name) in ("ff", "latch"):
            continue
        for net in output_nets(netlist, cells, name):
            stack.extend(load for load, _ in loads.get(net, []))

    # the gates that clock the input registers
    for name in [name for name in kept if kind(name) in ("ff", "latch")]:
        master = cells[netlist.instances[name]["master"]]
        for pin, net in input_nets(name):
            if pin == master["clock"]:
                driver = drivers.get(net)
                while driver is not None and kind(driver) != "gate" and kind(driver) not in ("ff", "latch"):
                    driver = drivers.get(next(net for _, net in input_nets(driver)))
                if driver is not None and kind(driver) == "gate":
                    gates.add(driver)

    # backward from the outputs and from those gates' enables to the registers
    stack = []
    for port in OUTPUT_PORTS:
        if port not in netlist.outputs:
            raise BreakdownError(f"no output port {port}")
        for net in netlist.bits([("id", port)]):
            driver = drivers.get(netlist.resolve(net))
            if driver is not None:
                stack.append(driver)
    for gate in gates:
        enable = cells[netlist.instances[gate]["master"]]["gate_enable"]
        for pin, net in input_nets(gate):
            if pin == enable and net in drivers:
                stack.append(drivers[net])
    while stack:
        name = stack.pop()
        if name in kept:
            continue
        kept.add(name)
        if kind(name) in ("ff", "latch"):
            continue
        for _, net in input_nets(name):
            if net in drivers:
                stack.append(drivers[net])
    return kept


def fix_site_cells(netlist, cells, macros):
    """Class of every cell where a metal-only fix would land, by the first class that takes it."""
    drivers = {}
    for name in netlist.instances:
        if netlist.instances[name]["master"] not in macros:
            for net in output_nets(netlist, cells, name):
                drivers[net] = name

    def kind(name):
        return cells[netlist.instances[name]["master"]]["kind"]

    def cone(name, pins):
        found = set()
        stack = []
        for pin in pins:
            for net in netlist.instances[name]["pins"].get(pin, []):
                net = netlist.resolve(net)
                if net in drivers:
                    stack.append(drivers[net])
        while stack:
            cell = stack.pop()
            if cell in found or SPARE.match(cell):
                continue
            found.add(cell)
            if kind(cell) in ("ff", "latch", "gate"):
                continue
            master = cells[netlist.instances[cell]["master"]]
            for pin, nets in netlist.instances[cell]["pins"].items():
                if master["pins"][pin] == "input":
                    for net in nets:
                        net = netlist.resolve(net)
                        if net in drivers:
                            stack.append(drivers[net])
        return found

    def logic_only(found):
        return {cell for cell in found if kind(cell) not in ("ff", "latch", "gate")}

    registers = sorted(name for name in netlist.instances
                       if kind(name) in ("ff", "latch") and netlist.instances[name]["master"] not in macros
                       and not SPARE.match(name))
    classes = {}

    def claim(label, found):
        for cell in found:
            classes.setdefault(cell, label)

    loads = connectivity(netlist, cells)

    def fanout(name):
        found = set()
        stack = [load for net in output_nets(netlist, cells, name) for load, _ in loads.get(net, [])]
        while stack:
            cell = stack.pop()
            if cell in found or SPARE.match(cell) or netlist.instances[cell]["master"] in macros:
                continue
            if kind(cell) in ("ff", "latch", "gate"):
                continue
            found.add(cell)
            stack.extend(load for net in output_nets(netlist, cells, cell) for load, _ in loads.get(net, []))
        return found

    # A configuration register is changed where it is used as often as where it is loaded, so the
    # logic from it to the next registers stays LVT too.
    for label, pattern in FIX_SITE_REGISTERS:
        for name in registers:
            if pattern.search(name):
                claim(label, {name} | logic_only(cone(name, ["D"])))
                if label == "configuration unit":
                    claim(label, fanout(name))

    # the enable cones, and the logic that loads the registers at their start
    gates = [name for name in netlist.instances if kind(name) == "gate" and not SPARE.match(name)]
    if not gates:
        raise BreakdownError("no clock gate in the netlist")
    for name in gates:
        enable = cells[netlist.instances[name]["master"]]["gate_enable"]
        found = {cell for cell in cone(name, [enable]) if kind(cell) != "gate"}
        for source in [cell for cell in found if kind(cell) in ("ff", "latch")]:
            found |= logic_only(cone(source, ["D"]))
        claim("gate enables and their registers", found)

    selects = [name for name in registers if OUTPUT_SELECTS.search(name)]
    if not selects:
        raise BreakdownError("no output select register in the netlist")
    for name in selects:
        claim("output selects", {name} | logic_only(cone(name, ["D"])))
    return classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="okabena_dtx")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty + args.macro_liberty)
        macros = set(read_liberty(args.macro_liberty))
        netlist = Netlist(args.netlist, args.top)
        for name in [name for name, inst in netlist.instances.items() if not inst["pins"]]:
            del netlist.instances[name]
        unknown = sorted({inst["master"] for inst in netlist.instances.values()} - set(cells))
        if unknown:
            raise BreakdownError(f"no Liberty view of {', '.join(unknown[:5])}")
        standard = sorted(name for name, inst in netlist.instances.items() if inst["master"] not in macros)
        unit_of, class_of, _, _, _ = attribute(netlist, cells, macros, standard)
        at_ports = port_cells(netlist, cells, macros)
        fix_sites = fix_site_cells(netlist, cells, macros)
    except (OSError, ValueError, KeyError, NetlistError, BreakdownError) as error:
        print(f"recovery cells: FAIL, {error}", file=sys.stderr)
        return 1

    chosen = []
    left = Counter()
    for name in standard:
        master = netlist.instances[name]["master"]
        base, _, flavour = master.rpartition("_ASAP7_75t_")
        if SPARE.match(name):
            left["spare cells"] += 1
        elif name in at_ports:
            left["port registers and their logic"] += 1
        elif name in fix_sites:
            left[f"fix sites ({fix_sites[name]})"] += 1
        elif unit_of[name] in PEAKING_UNITS or "peak" in name:
            left["peaking branch"] += 1
        elif class_of[name] not in CLASSES:
            left[class_of[name]] += 1
        elif cells[master]["kind"] in ("gate", "latch") or base.startswith(("ICG", "DFFASRHQN")):
            left["clock gates and synchronizer"] += 1
        elif flavour != "L":
            left[f"flavour {flavour}"] += 1
        elif base in BARRED:
            left["XOR and XNOR"] += 1
        elif f"{base}_ASAP7_75t_R" not in cells:
            left["no RVT twin"] += 1
        else:
            chosen.append(name)
    if not chosen:
        print("recovery cells: FAIL, no cell qualifies", file=sys.stderr)
        return 1

    Path(args.out).write_text("".join(f"{name}\n" for name in chosen))
    kinds = Counter(class_of[name] for name in chosen)
    print(f"recovery cells: {len(chosen)} of {len(standard)} ({', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))}); "
          f"left out: {', '.join(f'{n} {k}' for k, n in sorted(left.items()))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

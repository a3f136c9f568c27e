#!/usr/bin/env python3
"""Cells of a netlist that the threshold recovery of the ECO may move from LVT to RVT."""
import argparse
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
OUTPUT_PORTS = ("st_valid", "st_data", "am_main_code", "am_peak_code", "pm_main_code", "pm_peak_code")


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
    except (OSError, ValueError, KeyError, NetlistError, BreakdownError) as error:
        print(f"recovery cells: FAIL, {error}", file=sys.stderr)
        return 1

    chosen = []
    left = Counter()
    for name in standard:
        master = netlist.instances[name]["master"]
        base, _, flavour = master.rpartition("_ASAP7_75t_")
        if name in at_ports:
            left["port registers and their logic"] += 1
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

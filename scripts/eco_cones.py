#!/usr/bin/env python3
"""Fan-in cones of changed registers, taken from a new netlist for a functional ECO.

The cones are walked back from the inputs of the named registers to the outputs of
registers that the layout already holds, to ports and to macros. Registers and clock
gates that the layout lacks are part of the cones, with every input walked in turn.
The result is a Tcl dict of cells and nets that the ECO script builds in the layout.
"""
import argparse
import glob
import gzip
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")


def unescape(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def base_name(name):
    return name.split("$")[0]


def read_directions(liberty_dir, masters):
    directions = {}
    for path in sorted(glob.glob(os.path.join(liberty_dir, "*_SS_*.lib*"))) + \
            sorted(glob.glob(os.path.join(liberty_dir, "fakeram_256x64.lib"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            cell = match.group(1)
            if cell not in masters or cell in directions:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{\s*[^}]*?direction\s*:\s*\"?(\w+)", body):
                pins[pin.group(1)] = pin.group(2)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{[^}]*?direction\s*:\s*\"?(\w+)", body):
                pins[bus.group(1)] = bus.group(2)
            directions[cell] = pins
    missing = sorted(masters - set(directions))
    if missing:
        sys.exit(f"eco_cones: no Liberty pins for {', '.join(missing)}")
    return directions


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = text[text.index("module"):]
    header_end = module.index(";")
    body = module[header_end + 1:]
    ports = {name: kind for kind, _, name in PORT.findall(body)}
    instances = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net for pin, net in CONNECTION.findall(connections) if net}
        instances[unescape(name)] = {"master": master, "pins": {pin: unescape(net) for pin, net in pins.items()}}
    return ports, instances


def tcl(value):
    if isinstance(value, bool):
        return "1" if value else "0"
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if any(character in text for character in "{}\\"):
        sys.exit(f"eco_cones: {text} can't be written as a Tcl word")
    return "{" + text + "}"


def matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def port_of(net, ports):
    return net.split("[")[0] in ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the changed RTL")
    parser.add_argument("--layout-netlist", required=True, help="netlist of the layout that the ECO changes")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--registers", nargs="+", required=True,
                        help="registers whose next state changes, by base name, with * as the only wildcard")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports, instances = read_netlist(args.netlist)
    _, layout_instances = read_netlist(args.layout_netlist)
    layout_bases = {base_name(name): name for name in layout_instances}
    masters = {instance["master"] for instance in instances.values()}
    directions = read_directions(args.liberty_dir, masters)

    drivers = {}
    for name, instance in instances.items():
        for pin, net in instance["pins"].items():
            if directions[instance["master"]].get(pin.split("[")[0]) == "output":
                drivers[net] = (name, pin)

    def is_new(name):
        return SEQUENTIAL.match(instances[name]["master"]) and base_name(name) not in layout_bases

    targets = []
    for name, instance in sorted(instances.items()):
        if not SEQUENTIAL.match(instance["master"]):
            continue
        if any(matches(base_name(name), pattern) for pattern in args.registers):
            targets.append(name)
    unmatched = [pattern for pattern in args.registers
                 if not any(matches(base_name(name), pattern) for name in targets)]
    if unmatched:
        sys.exit(f"eco_cones: no register matches {', '.join(unmatched)}")

    cells = {}
    nets = {}
    connections = []
    pending = []

    def walk_net(net):
        if net in nets:
            return
        if net.startswith(("1'b", "1'h")):
            sys.exit(f"eco_cones: constant {net} on a cone pin; the netlist is expected to use tie cells")
        if port_of(net, ports) and ports[net.split("[")[0]] == "input":
            nets[net] = {"kind": "port", "port": net}
            return
        if net not in drivers:
            sys.exit(f"eco_cones: net {net} has no driver")
        driver, pin = drivers[net]
        master = instances[driver]["master"]
        if master == "fakeram_256x64":
            nets[net] = {"kind": "pin", "inst": layout_bases[base_name(driver)], "pin": pin}
        elif SEQUENTIAL.match(master) and not is_new(driver):
            layout_name = layout_bases[base_name(driver)]
            nets[net] = {"kind": "pin", "inst": layout_name, "pin": pin}
        else:
            nets[net] = {"kind": "new"}
            pending.append(driver)

    for name in targets:
        instance = instances[name]
        new = is_new(name)
        if new:
            pending.append(name)
            continue
        for pin, net in instance["pins"].items():
            if directions[instance["master"]].get(pin) == "input" and pin == "D":
                walk_net(net)
                connections.append({"inst": layout_bases[base_name(name)], "pin": pin, "net": net})

    while pending:
        name = pending.pop()
        if name in cells:
            continue
        instance = instances[name]
        cells[name] = {"master": instance["master"], "pins": instance["pins"],
                       "register": bool(SEQUENTIAL.match(instance["master"]))}
        for pin, net in instance["pins"].items():
            if directions[instance["master"]].get(pin.split("[")[0]) == "input":
                walk_net(net)
            elif net not in nets:
                nets[net] = {"kind": "new"}

    # outputs of new cells that nothing in the cones reads stay unconnected
    read = {net for cell in cells.values() for pin, net in cell["pins"].items()
            if directions[cell["master"]].get(pin.split("[")[0]) == "input"}
    read |= {connection["net"] for connection in connections}
    for cell in cells.values():
        cell["pins"] = {pin: net for pin, net in cell["pins"].items()
                        if directions[cell["master"]].get(pin.split("[")[0]) == "input" or net in read}
    nets = {net: kind for net, kind in nets.items() if net in read or kind["kind"] != "new"
            or any(net in cell["pins"].values() for cell in cells.values())}

    # the layout's cells on the undivided clock, where a new clock gate can join the tree
    clock_sinks = sorted(layout_bases[base_name(name)] for name, instance in instances.items()
                         if instance["pins"].get("CLK") == "clk" and base_name(name) in layout_bases)

    result = {
        "netlist": args.netlist,
        "clock_sinks": clock_sinks,
        "registers": targets,
        "cells": [{"name": name, **cell} for name, cell in sorted(cells.items())],
        "nets": nets,
        "connections": connections,
    }
    with open(args.out, "w") as handle:
        handle.write("# generated by scripts/eco_cones.py\n")
        handle.write(f"set cones {tcl(result)}\n")
    new_registers = sum(1 for cell in cells.values() if cell["register"])
    print(f"eco_cones: {len(targets)} registers, {len(cells)} cells ({new_registers} new registers and gates), "
          f"{sum(1 for kind in nets.values() if kind['kind'] == 'new')} new nets, "
          f"{sum(1 for kind in nets.values() if kind['kind'] != 'new')} boundary nets")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import spare_rules
from gated_flops import (Netlist, NetlistError, UsedSparesError, clock_source, read_liberty, read_used_spares, spare_flop,
                         used_spare_faults)

CHAIN_COUNT = 16
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[A-Z]+$")


class ChainError(Exception):
    pass


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = re.match(r"^chain (\d+) (\S+) (\S+) (\d+)$", line)
        if header:
            index = int(header.group(1))
            if index in chains:
                raise ChainError(f"{path}:{number}: chain {index} listed twice")
            current = {"in": header.group(2), "out": header.group(3), "length": int(header.group(4)), "flops": []}
            chains[index] = current
        elif line.startswith((" ", "\t")) and current is not None and len(line.split()) == 1:
            current["flops"].append(line.strip())
        else:
            raise ChainError(f"{path}:{number}: line not understood: {line.strip()[:80]}")
    return chains


def check_list(chains, used=frozenset()):
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise ChainError(f"chains {sorted(chains)} listed, expected 0 to {CHAIN_COUNT - 1}")
    seen = {}
    for index, chain in sorted(chains.items()):
        if chain["in"] != f"scan_in[{index}]" or chain["out"] != f"scan_out[{index}]":
            raise ChainError(f"chain {index} runs from {chain['in']} to {chain['out']}")
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            raise ChainError(f"chain {index} announces {chain['length']} flops and lists {len(chain['flops'])}")
        for flop in chain["flops"]:
            if flop in seen:
                raise ChainError(f"{flop} is in chain {seen[flop]} and chain {index}")
            seen[flop] = index
    lengths = [chain["length"] for chain in chains.values()]
    if max(lengths) - min(lengths) > 1:
        design = [sum(not spare_flop(flop) or flop in used for flop in chain["flops"]) for chain in chains.values()]
        raise ChainError(f"chains of {min(lengths)} to {max(lengths)} flops, not balanced within one "
                         f"({min(design)} to {max(design)} without the spare flops)")
    return seen


def input_loads(netlist, cells):
    loads = defaultdict(list)
    for name, inst in netlist.instances.items():
        cell = cells[inst["master"]]
        for pin, nets in inst["pins"].items():
            if cell["pins"].get(pin) == "input":
                for net in nets:
                    loads[netlist.resolve(net)].append((name, pin))
    return loads


def next_links(netlist, cells, loads, net, target):
    """Scan inputs and the scan_out port that a net reaches through buffers and inverters."""
    found = []
    queue = [(net, 0)]
    visited = {net}
    while queue:
        net, inversions = queue.pop(0)
        if net == target:
            found.append(("port", None, inversions))
        for name, pin in loads.get(net, []):
            inst = netlist.instances[name]
            cell = cells[inst["master"]]
            if pin == "SI" and SCAN_FLOP.match(inst["master"]):
                found.append(("flop", name, inversions))
            elif cell["kind"] in ("buffer", "inverter"):
                (out_pin,) = [p for p, d in cell["pins"].items() if d == "output"]
                for out_net in inst["pins"].get(out_pin, []):
                    out_net = netlist.resolve(out_net)
                    if out_net not in visited:
                        visited.add(out_net)
                        queue.append((out_net, inversions + (cell["kind"] == "inverter")))
    return found


def trace(netlist, cells, loads, index):
    """Follows chain index from its scan_in port to its scan_out port, counting flops and inversions."""
    net = netlist.resolve(f"scan_in[{index}]")
    target = netlist.resolve(f"scan_out[{index}]")
    flops = []
    inversions = 0
    while True:
        links = next_links(netlist, cells, loads, net, target)
        where = f"after {flops[-1]}" if flops else "at its scan_in port"
        if len(links) != 1:
            names = ", ".join(name or "scan_out" for _, name, _ in links[:3])
            raise ChainError(f"chain {index} {where} reaches {len(links)} scan inputs or ports ({names})")
        kind, name, path_inversions = links[0]
        inversions += path_inversions
        if kind == "port":
            return flops, inversions
        if name in flops:
            raise ChainError(f"chain {index} loops back to {name}")
        flops.append(name)
        inversions += 1
        outputs = netlist.instances[name]["pins"].get("QN")
        if not outputs:
            raise ChainError(f"chain {index}: QN of {name} is unconnected")
        net = netlist.resolve(outputs[0])


def source_port(netlist, cells, drivers, net):
    """Port that drives a net through buffers and inverters, with the inversions on the way."""
    inversions = 0
    for _ in range(100):
        net = netlist.resolve(net)
        if net.split("[")[0] in netlist.inputs:
            return net, inversions
        if net not in drivers:
            return None, inversions
        inst = netlist.instances[drivers[net][0]]
        cell = cells[inst["master"]]
        if cell["kind"] not in ("buffer", "inverter"):
            return None, inversions
        inversions += cell["kind"] == "inverter"
        (in_pin,) = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        net = inst["pins"][in_pin][0]
    return None, inversions


def check_spare_shift(netlist, cells, spares):
    """Every spare flop, used or not, shifts on scan_en through its own spare gate, which scan_en
    opens."""
    drivers = {}
    for name, inst in netlist.instances.items():
        for pin, nets in inst["pins"].items():
            if cells[inst["master"]]["pins"].get(pin) == "output":
                for net in nets:
                    drivers[netlist.resolve(net)] = (name, pin)
    gates = set()
    for flop in sorted(spares):
        port, inversions = source_port(netlist, cells, drivers, netlist.instances[flop]["pins"]["SE"][0])
        if port != "scan_en" or inversions % 2:
            raise ChainError(f"SE of {flop} is not on the scan_en tree")
        kind, gate = clock_source(netlist, cells, drivers, flop, cells[netlist.instances[flop]["master"]]["clock"])
        if kind not in ("gated", "constant enable") or not spare_rules.GATE_NAME.match(gate):
            raise ChainError(f"{flop} is clocked from {kind} {gate}, not through a spare gate")
        gates.add(gate)
    for gate in sorted(gates):
        test_enable = netlist.instances[gate]["pins"].get("SE")
        port, inversions = source_port(netlist, cells, drivers, test_enable[0]) if test_enable else (None, 0)
        if port != "scan_en" or inversions % 2:
            raise ChainError(f"SE of {gate} is not on the scan_en tree, so its flops would stop shifting")
    return gates


def main():
    parser = argparse.ArgumentParser(description="scan chains of a stitched netlist against the chain list")
    parser.add_argument("chains", help="chain list of the flow")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="okabena_dtx")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plusargs", required=True, help="file of chain lengths for the shift testbench")
    parser.add_argument("--used-spares", metavar="FILE", help="spares that a fix rewired, whose flops count as the design's")
    args = parser.parse_args()

    try:
        used = read_used_spares(args.used_spares)
        chains = read_chains(args.chains)
        listed = check_list(chains, used)
        cells = read_liberty(args.liberty)
        netlist = Netlist(args.netlist, args.top)
        for name in [name for name, inst in netlist.instances.items() if not inst["pins"]]:
            del netlist.instances[name]

        scan_flops = {name for name, inst in netlist.instances.items() if SCAN_FLOP.match(inst["master"])}
        missing = sorted(set(listed) - scan_flops)
        if missing:
            raise ChainError(f"{len(missing)} listed flops are no scan flops of the netlist, first {missing[0]}")
        unlisted = sorted(scan_flops - set(listed))
        if unlisted:
            raise ChainError(f"{len(unlisted)} scan flops are in no chain, first {unlisted[0]}")

        unknown = sorted({inst["master"] for inst in netlist.instances.values()} - set(cells))
        if unknown:
            raise ChainError(f"no Liberty view of {', '.join(unknown[:5])}")
        faults = used_spare_faults(used, {name: inst["master"] for name, inst in netlist.instances.items()})
        if faults:
            raise ChainError(f"the list of used spares does not fit the netlist: {'; '.join(faults[:4])}")
        # a used flop keeps its place in the chain and its spare gate, and counts as the design's
        gates = check_spare_shift(netlist, cells, {name for name in scan_flops if spare_flop(name)})
        spares = {name for name in scan_flops if spare_flop(name) and name not in used}

        loads = input_loads(netlist, cells)
        lines = []
        for index, chain in sorted(chains.items()):
            flops, inversions = trace(netlist, cells, loads, index)
            if flops != chain["flops"]:
                position = next((n for n, (a, b) in enumerate(zip(flops, chain["flops"])) if a != b),
                                min(len(flops), len(chain["flops"])))
                raise ChainError(f"chain {index} in the netlist has {len(flops)} flops and leaves the list at "
                                 f"position {position}")
            chain_spares = sum(flop in spares for flop in flops)
            lines.append(f"+chain_length_{index}={chain['length']} +chain_inversions_{index}={inversions} "
                         f"+chain_spares_{index}={chain_spares}")
            print(f"chain {index:2d}: {chain['length']} flops, {chain_spares} of them spare, "
                  f"{inversions} inversions from scan_in to scan_out")
    except (OSError, NetlistError, ChainError, UsedSparesError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1

    Path(args.plusargs).write_text("\n".join(lines) + "\n")
    shifted = sum(1 for name in used if name in listed)
    print(f"scan chains: {len(chains)} chains of {min(len(c['flops']) for c in chains.values())} to "
          f"{max(len(c['flops']) for c in chains.values())} flops match the netlist, {len(spares)} spare flops "
          f"among them behind {len(gates)} spare gates that scan_en opens"
          + (f", and {shifted} used spare flops in their chains as the design's" if used else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())

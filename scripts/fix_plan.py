#!/usr/bin/env python3
"""Plans the metal-only fix of revision 3 (PEAK_SEEN) on the spares of the released layout."""
import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gated_flops import Netlist, read_liberty  # noqa: E402
import spare_rules  # noqa: E402

DRAWS = 4096
ALL = (1 << DRAWS) - 1
ADDR_ID = 0x00
ADDR_ERROR = 0x02
ADDR_LAST = 0x08
OP_REG_WRITE = 1
OP_REG_READ = 2
LANES = 4

KIND_PINS = {
    "inv": (("A",), "Y"),
    "nand2": (("A", "B"), "Y"),
    "nor2": (("A", "B"), "Y"),
    "aoi22": (("A1", "A2", "B1", "B2"), "Y"),
    "oai22": (("A1", "A2", "B1", "B2"), "Y"),
}


class PlanError(Exception):
    pass


def read_components(path):
    places = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    units = 1000.0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        raise PlanError(f"no placed components in {path}")
    return places


def read_pairs(path):
    pairs = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "pair":
                pairs[int(spare_rules.GATE_NAME.match(fields[1]).group(1))] = (int(fields[2]), int(fields[3]))
    if not pairs:
        raise PlanError(f"no spare pairs in {path}")
    return pairs


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        for name, inst in netlist.instances.items():
            cell = cells.get(inst["master"])
            if cell is None:
                continue
            for pin, bits in inst["pins"].items():
                if not bits:
                    continue
                net = netlist.resolve(bits[0])
                direction = cell["pins"].get(pin)
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))

    def pin_net(self, inst, pin):
        bits = self.netlist.instances[inst]["pins"].get(pin)
        if not bits:
            raise PlanError(f"{inst}/{pin} is not connected")
        return self.netlist.resolve(bits[0])

    def register(self, base):
        found = [name for name in self.netlist.instances if re.sub(r"\$_.*$", "", name) == base]
        if len(found) != 1:
            raise PlanError(f"register {base}: {len(found)} instances")
        return found[0]


class Simulation:
    """Bit-parallel evaluation of the logic between registers, DRAWS values at once."""

    def __init__(self, design, seed):
        self.design = design
        self.random = random.Random(seed)
        self.values = {}
        self.registers = {}
        self.words = []
        for _ in range(DRAWS):
            opcode = self.random.choice((0, 1, 2, 3, 4, 5, 1, 2, 1, 2))
            address = self.random.choice((0, 1, 2, 3, 4, 5, 6, 7, 8, 0, 2, 2, self.random.randrange(256)))
            data = self.random.getrandbits(32) if self.random.random() < 0.5 else self.random.randrange(80)
            word = opcode | (self.random.getrandbits(4) << 4) | (address << 8) | (data << 16)
            self.words.append(word | (self.random.getrandbits(24) << 48))

    def bits(self, predicate):
        value = 0
        for index, word in enumerate(self.words):
            if predicate(word):
                value |= 1 << index
        return value

    def register_q(self, base):
        if base not in self.registers:
            match = re.fullmatch(r"ingress\.cfg_word\[(\d+)\]", base)
            if match:
                bit = int(match.group(1))
                self.registers[base] = self.bits(lambda word: (word >> bit) & 1)
            elif base in ("ingress.cfg_valid", "ingress.cfg_accept"):
                self.registers[base] = self.bits(lambda word: self.random.random() < 0.9)
            else:
                self.registers[base] = self.random.getrandbits(DRAWS)
        return self.registers[base]

    def source(self, net):
        name, pin = self.design.drivers[net]
        master = self.design.netlist.instances[name]["master"]
        cell = self.design.cells[master]
        if cell["kind"] == "ff":
            value = self.register_q(re.sub(r"\$_.*$", "", name))
            return ~value & ALL if cell["functions"].get(pin, "").startswith("IQN") or pin == "QN" else value
        return self.random.getrandbits(DRAWS)

    def evaluate(self, net):
        design = self.design
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top.startswith("const:"):
                self.values[top] = ALL if top.endswith("1") else 0
                stack.pop()
                continue
            if top not in design.drivers:
                self.values[top] = self.random.getrandbits(DRAWS)
                stack.pop()
                continue
            name, pin = design.drivers[top]
            inst = design.netlist.instances[name]
            cell = design.cells[inst["master"]]
            function = cell["functions"].get(pin)
            if cell["kind"] in ("ff", "latch", "gate") or function is None:
                self.values[top] = self.source(top)
                stack.pop()
                continue
            inputs = {p: design.netlist.resolve(b[0]) for p, b in inst["pins"].items()
                      if b and cell["pins"].get(p) == "input"}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            if expression in ("0", "1"):
                value = ALL if expression == "1" else 0
            else:
                value = eval(expression, {}, {p: self.values[n] for p, n in inputs.items()}) & ALL
            self.values[top] = value
            stack.pop()
        return self.values[net]


def span(design, places, net):
    points = [places[inst][1:] for inst, _ in [design.drivers[net]] + design.loads.get(net, []) if inst in places]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


def hpwl(points):
    if not points:
        return 0.0
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


def reach(design, places, net, point):
    pins = [design.drivers[net]] + design.loads.get(net, [])
    return min(distance(places[inst][1:], point) for inst, _ in pins if inst in places)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist of the released layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the released layout")
    parser.add_argument("--sites", required=True, help="spare sites of the released layout (pairs)")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="okabena_dtx")
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--connections", required=True, help="pin connections for the fix stage")
    parser.add_argument("--used", required=True, help="list of the spares used")
    parser.add_argument("--report", required=True, help="the source nets and spares chosen, for the run record")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    design = Design(Netlist(args.netlist, args.top), cells)
    places = read_components(args.def_path)
    pairs = read_pairs(args.sites)
    simulation = Simulation(design, args.seed)

    # the logic that feeds the configuration unit's registers and gates
    for name, inst in design.netlist.instances.items():
        if not name.startswith("config_unit."):
            continue
        cell = cells.get(inst["master"], {})
        for pin in ("D", "ENA"):
            if pin in inst["pins"] and cell.get("pins", {}).get(pin) == "input":
                simulation.evaluate(design.pin_net(name, pin))

    register_q = simulation.register_q
    word = simulation.bits
    valid = register_q("ingress.cfg_valid") & register_q("ingress.cfg_accept")
    opcode_is = {code: word(lambda w, c=code: (w & 0xF) == c) for code in (OP_REG_WRITE, OP_REG_READ)}
    address_is = {code: word(lambda w, c=code: ((w >> 8) & 0xFF) == c) for code in (ADDR_ID, ADDR_ERROR)}
    address_legal = word(lambda w: ((w >> 8) & 0xFF) <= ADDR_LAST)
    reg_read = valid & opcode_is[OP_REG_READ] & address_legal

    reset_register = design.register("config_unit.reset_local")
    enable_register = design.register("config_unit.unit_enable")
    flag_registers = [design.register(f"lane_path[{lane}].peak_table.active_12") for lane in range(LANES)]
    read_registers = {bit: design.register(f"config_unit.status_register_data[{bit}]") for bit in (6, 8)}
    wanted = {
        "write_error_n": ~(valid & opcode_is[OP_REG_WRITE] & address_is[ADDR_ERROR]) & ALL,
        "data_6_n": ~word(lambda w: (w >> 22) & 1) & ALL,
        "read": reg_read,
        "half": word(lambda w: (w >> 4) & 1),
        "error_address": address_is[ADDR_ERROR],
        "id_address_n": ~address_is[ADDR_ID] & ALL,
    }

    # the registers' own outputs
    sources = {
        "reset_n": design.pin_net(reset_register, "QN"),
        "enable_n": design.pin_net(enable_register, "QN"),
    }
    for lane, register in enumerate(flag_registers):
        sources[f"peak_{lane}_n"] = design.pin_net(register, "QN")
    for bit, register in read_registers.items():
        sources[f"read_{bit}_old"] = design.pin_net(register, "D")

    # the fix sits at the configuration unit's registers that it reads and writes
    anchors = [places[name][1:] for name in (reset_register, enable_register, *read_registers.values())]
    centre = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))

    report = []
    for role, value in wanted.items():
        found = [net for net, signature in simulation.values.items() if signature == value and net in design.drivers]
        if not found:
            raise PlanError(f"no net carries {role}")
        # the net that already reaches nearest, and of those the shortest, because it is rerouted
        found.sort(key=lambda net: (reach(design, places, net, centre) + 0.25 * span(design, places, net), net))
        sources[role] = found[0]
        report.append((role, found[0], design.drivers[found[0]][0], len(found)))

    for role, net in sources.items():
        if role not in wanted:
            report.append((role, net, design.drivers[net][0], 1))

    # the pair of spare flops nearest the fix, and its gate
    def pair_cost(item):
        _, (first, second) = item
        return distance(places[spare_rules.cell_name(first, "flop", 0)][1:], centre) + \
            distance(places[spare_rules.cell_name(second, "flop", 0)][1:], centre)

    pair, (first, second) = min(sorted(pairs.items()), key=pair_cost)
    flops = [spare_rules.cell_name(group, "flop", 0) for group in (first, second)]
    gate = spare_rules.gate_name(pair)
    enable = spare_rules.enable_name(pair)
    qn = {flop: spare_rules.flop_net(group) for flop, group in zip(flops, (first, second))}

    # the fix's logic: kind, inputs and output net. QN marks an input from a flop of the pair.
    logic = [
        ("peak_lanes_01", "nand2", ["peak_0_n", "peak_1_n"], "fix_peak_lanes_01"),
        ("peak_lanes_23", "nand2", ["peak_2_n", "peak_3_n"], "fix_peak_lanes_23"),
        ("peak_set_n", "nor2", ["fix_peak_lanes_01", "fix_peak_lanes_23"], "fix_peak_set_n"),
        ("peak_reset", "inv", ["reset_n"], "fix_peak_reset"),
        ("peak_q", "inv", ["QN"], "fix_peak_q"),
        ("peak_hold_n", "oai22", ["fix_peak_q", "fix_peak_q", "write_error_n", "data_6_n"], "fix_peak_hold_n"),
        ("peak_next", "aoi22", ["fix_peak_reset", "fix_peak_reset", "fix_peak_set_n", "fix_peak_hold_n"], "fix_peak_next"),
        ("peak_q_load", "inv", ["QN"], "fix_peak_q_load"),
        ("peak_load", "oai22", ["enable_n", "enable_n", "fix_peak_set_n", "fix_peak_q_load"], "fix_peak_load"),
        # reg_read settles last, so it meets the new term only at the final and-or
        ("read_peak_n", "nand2", ["error_address", "fix_peak_q"], "fix_read_peak_n"),
        ("read_peak", "nor2", ["half", "fix_read_peak_n"], "fix_read_peak"),
        ("read_6_n", "aoi22", ["read", "fix_read_peak", "read_6_old", "read_6_old"], "fix_read_6_n"),
        ("read_6", "inv", ["fix_read_6_n"], "fix_read_6"),
        ("read_id", "nor2", ["half", "id_address_n"], "fix_read_id"),
        ("read_8_n", "aoi22", ["read", "fix_read_id", "read_8_old", "read_8_old"], "fix_read_8_n"),
        ("read_8", "inv", ["fix_read_8_n"], "fix_read_8"),
    ]
    loads = {"fix_peak_next": [(flop, "D") for flop in flops], "fix_read_6": [(read_registers[6], "D")],
             "fix_read_8": [(read_registers[8], "D")], "fix_peak_reset": [(enable, "A")],
             "fix_peak_load": [(enable, "B")]}

    # spares by the least wire: a start at the nearest free spare of each kind, then moves and
    # swaps while the half-perimeter of the new nets and the growth of the source nets shrink
    free = {}
    for name, (master, x, y) in places.items():
        match = spare_rules.SPARE_NAME.match(name)
        if match and match.group(2) in KIND_PINS:
            free.setdefault(match.group(2), []).append((name, (x, y)))
    for kind in free:
        free[kind].sort()
    flop_points = [places[flop][1:] for flop in flops]
    net_pins = {}
    for role, kind, inputs, output in logic:
        for source in inputs:
            net_pins.setdefault(source, []).append(role)
        net_pins.setdefault(output, []).append(role)

    def fixed_points(net):
        if net == "QN":
            return list(flop_points)
        points = [places[inst][1:] for inst, _ in loads.get(net, [])]
        if net in sources:
            real = sources[net]
            points += [places[inst][1:] for inst, _ in [design.drivers[real]] + design.loads.get(real, [])
                       if inst in places]
        return points

    fixed = {net: fixed_points(net) for net in net_pins if net != "QN"}
    base = {net: hpwl(points) for net, points in fixed.items()}
    fixed["QN"] = []

    def cost(assignment):
        total = 0.0
        for net, roles in net_pins.items():
            if net == "QN":
                # each input takes the QN of the nearer flop of the pair
                total += sum(min(distance(assignment[role][1], point) for point in flop_points) for role in roles)
                continue
            points = fixed[net] + [assignment[role][1] for role in set(roles)]
            total += hpwl(points) - base[net]
        return total

    assignment = {}
    centre_of_flops = (sum(x for x, _ in flop_points) / 2, sum(y for _, y in flop_points) / 2)
    for role, kind, _, _ in logic:
        taken = {spare[0] for spare in assignment.values()}
        options = [spare for spare in free.get(kind, []) if spare[0] not in taken]
        if not options:
            raise PlanError(f"no free spare {kind} for {role}")
        assignment[role] = min(options, key=lambda spare: (distance(spare[1], centre_of_flops), spare[0]))
    best = cost(assignment)
    improved = True
    while improved:
        improved = False
        for role, kind, _, _ in logic:
            taken = {spare[0]: other for other, spare in assignment.items()}
            for spare in free[kind]:
                trial = dict(assignment)
                other = taken.get(spare[0])
                if other == role:
                    continue
                if other is not None:
                    trial[other] = assignment[role]
                trial[role] = spare
                value = cost(trial)
                if value < best - 1e-9:
                    assignment, best = trial, value
                    taken = {item[0]: name for name, item in assignment.items()}
                    improved = True
    chosen = assignment

    # connections: every input of a used spare, its output, and the loads that move
    connections = []
    used = [(flop, places[flop][0], "PEAK_SEEN, both flops of the pair clone one register") for flop in flops]
    used.append((gate, places[gate][0], "PEAK_SEEN gate"))
    used.append((enable, places[enable][0], "PEAK_SEEN gate enable, reset or load"))
    for role, kind, inputs, output in logic:
        inst, point = chosen[role]
        pins, out_pin = KIND_PINS[kind]
        for pin, source in zip(pins, inputs):
            if source == "QN":
                net = qn[min(flops, key=lambda flop: (distance(places[flop][1:], point), flop))]
            else:
                net = sources.get(source, source)
            connections.append((inst, pin, net))
        connections.append((inst, out_pin, output))
        used.append((inst, places[inst][0], role.replace("_", " ")))
    for net, pins in loads.items():
        for inst, pin in pins:
            connections.append((inst, pin, net))

    with open(args.connections, "w") as handle:
        for inst, pin, net in connections:
            handle.write(f"{inst}\t{pin}\t{net}\n")
    with open(args.used, "w") as handle:
        handle.write("instance\tmaster\tuse\n")
        for inst, master, use in used:
            handle.write(f"{inst}\t{master}\t{use}\n")
    with open(args.report, "w") as handle:
        handle.write(f"pair\t{gate}\t{flops[0]}\t{flops[1]}\n")
        for role, net, driver, count in report:
            handle.write(f"source\t{role}\t{net}\t{driver}\t{count}\n")
        for role, kind, _, output in logic:
            inst, point = chosen[role]
            handle.write(f"cell\t{role}\t{inst}\t{point[0]:.2f}\t{point[1]:.2f}\n")
    print(f"fix plan: {len(logic)} logic spares, pair {gate} ({flops[0]}, {flops[1]}), {len(connections)} connections, "
          f"{best:.1f} um of new wire by half-perimeter")


if __name__ == "__main__":
    try:
        main()
    except PlanError as error:
        print(f"fix plan: FAIL, {error}")
        sys.exit(1)

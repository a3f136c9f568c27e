#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

import spare_rules

LIMIT_PCT = 85.0

# the synchronizer flops are clocked by the free clock and stay outside the gating count
SYNCHRONIZER_CELL = re.compile(r"^DFFASRHQNx1_ASAP7_75t_[A-Z]+$")
SYNCHRONIZER_COUNT = 3

LIBERTY_ITEM = re.compile(
    r'\b(cell|pin|bus|ff|latch)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{'
    r'|\b(direction|function|clocked_on|clock_gate_out_pin|clock_gate_enable_pin|clock_gate_clock_pin'
    r'|clock_gating_integrated_cell)'
    r'\s*:\s*"?([^";]*?)"?\s*;'
)

VERILOG_TOKEN = re.compile(
    r"(//[^\n]*|/\*.*?\*/)"
    r"|\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_]+)"
    r"|(\d+)"
    r"|(\S)",
    re.S,
)

DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri", "reg"}


class NetlistError(Exception):
    pass


# the fix stage's list of the spares that a metal-only fix rewired
USED_SPARES_HEADER = ("instance", "master", "use")


class UsedSparesError(Exception):
    pass


def spare_master(name):
    """The master that the spare rules give a spare name, or None for a name of no spare."""
    cell = spare_rules.SPARE_NAME.match(name)
    if cell:
        return spare_rules.masters_of_group().get(f"{cell[2]}_{cell[3]}")
    if spare_rules.GATE_NAME.match(name):
        return spare_rules.GATE_MASTER
    if spare_rules.ENABLE_NAME.match(name):
        return spare_rules.ENABLE_MASTER
    return None


def read_used_spares(path):
    """Instance to (master, use). No path, or a list that holds its header alone, means that no
    spare is used. A list that is named but missing fails, like any other missing input."""
    if not path:
        return {}
    lines = Path(path).read_text().splitlines()
    if not lines or tuple(field.strip() for field in lines[0].split("\t")) != USED_SPARES_HEADER:
        raise UsedSparesError(f"{path}: the first line is not the header {'<TAB>'.join(USED_SPARES_HEADER)}")
    used = {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = [field.strip() for field in line.split("\t")]
        if len(fields) != len(USED_SPARES_HEADER) or not all(fields):
            raise UsedSparesError(f"{path}:{number}: expected an instance, its master and its use, "
                                  f"separated by tabs: '{line.strip()[:80]}'")
        name, master, use = fields
        expected = spare_master(name)
        if expected is None:
            raise UsedSparesError(f"{path}:{number}: {name} is no spare name")
        if master != expected:
            raise UsedSparesError(f"{path}:{number}: {name} is listed as {master}, but that spare is {expected}")
        if name in used:
            raise UsedSparesError(f"{path}:{number}: {name} is listed twice")
        used[name] = (master, use)
    return used


def used_spare_faults(used, masters):
    """Listed spares that a design does not hold under their listed master; masters maps every
    instance of the design to its master."""
    faults = []
    for name, (master, _) in sorted(used.items()):
        if name not in masters:
            faults.append(f"{name} is on the list of used spares, but not in the design")
        elif masters[name] != master:
            faults.append(f"{name} is {masters[name]} in the design, but {master} on the list of used spares")
    return faults


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in LIBERTY_ITEM.finditer(text):
            group, name, attribute, value = match.groups()
            if group == "cell":
                cell = {"pins": {}, "functions": {}, "kind": None, "clock": None, "gate_out": None, "gate_enable": None,
                        "gate_clock": None}
                cells[name] = cell
                pin = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = name
            elif group in ("ff", "latch"):
                if cell["kind"] != "gate":
                    cell["kind"] = group
                pin = None
            elif attribute == "clock_gating_integrated_cell":
                cell["kind"] = "gate"
            elif attribute == "clocked_on" and cell["kind"] == "ff":
                cell["clock"] = value.strip().lstrip("!")
            elif pin is None:
                continue
            elif attribute == "direction":
                cell["pins"][pin] = value.strip()
            elif attribute == "function":
                cell["functions"][pin] = re.sub(r"[\s()]", "", value)
            elif attribute == "clock_gate_out_pin" and value.strip() == "true":
                cell["gate_out"] = pin
            elif attribute == "clock_gate_enable_pin" and value.strip() == "true":
                cell["gate_enable"] = pin
            elif attribute == "clock_gate_clock_pin" and value.strip() == "true":
                cell["gate_clock"] = pin

    # buffers and inverters, from their one input and one output
    for cell in cells.values():
        if cell["kind"] is not None:
            continue
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            function = cell["functions"].get(outputs[0], "")
            if function == inputs[0]:
                cell["kind"] = "buffer"
            elif function in ("!" + inputs[0], inputs[0] + "'"):
                cell["kind"] = "inverter"
    return cells


def tokens(text):
    for match in VERILOG_TOKEN.finditer(text):
        comment, escaped, identifier, based, number, other = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("id", escaped)
        elif identifier is not None:
            yield ("id", identifier)
        elif based is not None:
            yield ("const", based)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", other)


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ("sym", ";"):
            yield statement
            statement = []
        elif token == ("id", "endmodule"):
            if statement:
                raise NetlistError("statement without a semicolon before endmodule")
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise NetlistError("netlist ends inside a statement")


class Netlist:
    def __init__(self, path, top):
        with open_text(path) as handle:
            text = handle.read()
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.aliases = {}
        modules = []
        current = None
        for statement in statements(text):
            kind, word = statement[0]
            if word == "module":
                current = statement[1][1]
                modules.append(current)
                continue
            if word == "endmodule":
                current = None
                continue
            if current != top:
                continue
            if word in DECLARATIONS:
                self.declare(statement)
            elif word == "assign":
                self.assign(statement)
            elif kind == "id":
                self.instance(statement)
            else:
                raise NetlistError(f"statement not understood: {self.show(statement)}")
        if top not in modules:
            raise NetlistError(f"no module {top} in {path}")
        nested = {inst["master"] for inst in self.instances.values()} & set(modules)
        if nested:
            raise NetlistError(f"hierarchical netlist, {top} instantiates {sorted(nested)[0]}")

    @staticmethod
    def show(statement):
        return " ".join(value for _, value in statement)[:120]

    def declare(self, statement):
        direction = statement[0][1]
        index = 1
        msb = lsb = None
        if index < len(statement) and statement[index] == ("sym", "["):
            msb, lsb, index = self.range(statement, index)
        names = [value for kind, value in statement[index:] if kind == "id"]
        for name in names:
            self.widths[name] = (msb, lsb)
            if direction == "input":
                self.inputs.add(name)
            elif direction == "output":
                self.outputs.add(name)

    @staticmethod
    def range(statement, index):
        # [ msb : lsb ]
        try:
            if statement[index + 2] == ("sym", ":"):
                return int(statement[index + 1][1]), int(statement[index + 3][1]), index + 5
            return int(statement[index + 1][1]), int(statement[index + 1][1]), index + 3
        except (IndexError, ValueError):
            raise NetlistError(f"range not understood: {Netlist.show(statement)}")

    def bits(self, expression):
        result = []
        index = 0
        while index < len(expression):
            kind, value = expression[index]
            if kind == "id":
                if index + 1 < len(expression) and expression[index + 1] == ("sym", "["):
                    msb, lsb, index = self.range(expression, index + 1)
                    step = -1 if msb >= lsb else 1
                    result.extend(f"{value}[{bit}]" for bit in range(msb, lsb + step, step))
                    continue
                width = self.widths.get(value, (None, None))
                if width[0] is None:
                    result.append(value)
                else:
                    msb, lsb = width
                    step = -1 if msb >= lsb else 1
                    result.extend(f"{value}[{bit}]" for bit in range(msb, lsb + step, step))
            elif kind == "const":
                size, _, digits = value.partition("'")
                count = int(size) if size else 1
                result.extend([f"const:{value}"] * count)
            elif value in ("{", "}", ","):
                pass
            else:
                raise NetlistError(f"connection not understood: {self.show(expression)}")
            index += 1
        return result

    def assign(self, statement):
        equals = statement.index(("sym", "="))
        left = self.bits(statement[1:equals])
        right = self.bits(statement[equals + 1:])
        if len(left) != len(right):
            raise NetlistError(f"assignment of unequal widths: {self.show(statement)}")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def instance(self, statement):
        master = statement[0][1]
        if len(statement) < 3 or statement[1][0] != "id" or statement[2] != ("sym", "("):
            raise NetlistError(f"instance not understood: {self.show(statement)}")
        name = statement[1][1]
        connections = {}
        index = 3
        while index < len(statement):
            if statement[index] in (("sym", ","), ("sym", ")")):
                index += 1
                continue
            if statement[index] != ("sym", ".") or statement[index + 1][0] != "id":
                raise NetlistError(f"only named connections are read: {self.show(statement)}")
            pin = statement[index + 1][1]
            if statement[index + 2] != ("sym", "("):
                raise NetlistError(f"pin {pin} of {name} not understood")
            depth = 1
            end = index + 3
            while depth:
                if statement[end] == ("sym", "("):
                    depth += 1
                elif statement[end] == ("sym", ")"):
                    depth -= 1
                end += 1
            connections[pin] = self.bits(statement[index + 3:end - 1])
            index = end
        self.instances[name] = {"master": master, "pins": connections}

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def constant_net(netlist, cells, drivers, nets):
    if len(nets) != 1:
        return False
    net = netlist.resolve(nets[0])
    if net.startswith("const:"):
        return True
    driver = drivers.get(net)
    return driver is not None and not any(
        direction == "input" for direction in cells[netlist.instances[driver[0]]["master"]]["pins"].values()
    )


def clock_source(netlist, cells, drivers, inst_name, pin):
    """Walks from a clock pin back to a gate output, a port or something else."""
    nets = netlist.instances[inst_name]["pins"].get(pin)
    if not nets or len(nets) != 1:
        return "unconnected", f"{pin} unconnected"
    net = netlist.resolve(nets[0])
    for _ in range(1000):
        if net.split("[")[0] in netlist.inputs:
            return "port", net
        if net.startswith("const:"):
            return "constant", net
        driver = drivers.get(net)
        if driver is None:
            return "undriven", net
        name, out_pin = driver
        inst = netlist.instances[name]
        cell = cells[inst["master"]]
        if cell["kind"] == "gate" and out_pin == cell["gate_out"]:
            if constant_net(netlist, cells, drivers, inst["pins"].get(cell["gate_enable"], [])):
                return "constant enable", name
            return "gated", name
        if cell["kind"] in ("buffer", "inverter"):
            (in_pin,) = [p for p, d in cell["pins"].items() if d == "input"]
            net = netlist.resolve(inst["pins"][in_pin][0])
            continue
        return "logic", f"{name} ({inst['master']})"
    return "loop", net


def spare_flop(name):
    match = spare_rules.SPARE_NAME.match(name)
    return bool(match) and match.group(2) == "flop"


def logic_driver(netlist, cells, drivers, net):
    """First driver of a net that is no buffer or inverter, as (name, pin), with the inversions
    on the way. A constant or undriven net gives (None, None)."""
    inversions = 0
    for _ in range(100):
        net = netlist.resolve(net)
        if net.startswith("const:") or net not in drivers:
            return (None, None), inversions
        name, pin = drivers[net]
        inst = netlist.instances[name]
        cell = cells[inst["master"]]
        if cell["kind"] not in ("buffer", "inverter"):
            return (name, pin), inversions
        inversions += cell["kind"] == "inverter"
        (in_pin,) = [p for p, d in cell["pins"].items() if d == "input"]
        net = inst["pins"][in_pin][0]
    return (None, None), inversions


def spare_enable_faults(netlist, cells, drivers, gate, flops):
    """Faults of a spare gate's enable, which must be the OR of the QN of the two flops that the
    gate clocks. Buffers and pairs of inverters that timing repair puts on the way are allowed."""
    cell = cells[netlist.instances[gate]["master"]]
    enable_nets = netlist.instances[gate]["pins"].get(cell["gate_enable"], [])
    expected = f"{gate}_enable"
    if len(flops) != 2:
        return [f"{gate} clocks {len(flops)} spare flops, not a pair"]
    kind, where = clock_source(netlist, cells, drivers, gate, cell["gate_clock"])
    if kind != "port":
        return [f"{gate}/{cell['gate_clock']} is not on the clock tree ({kind} {where})"]
    if len(enable_nets) != 1 or constant_net(netlist, cells, drivers, enable_nets):
        return [f"enable of {gate} is tied or open"]
    (driver, _), inversions = logic_driver(netlist, cells, drivers, enable_nets[0])
    if driver is None:
        return [f"enable of {gate} is tied or open"]
    if driver != expected or inversions % 2 or netlist.instances[driver]["master"] != spare_rules.ENABLE_MASTER:
        return [f"enable of {gate} comes from {driver} ({netlist.instances[driver]['master']}) "
                f"with {inversions} inversions, not from {expected} ({spare_rules.ENABLE_MASTER})"]

    # one input on the QN of each flop, so that the gate stays open until both hold their tied-high D
    enable = netlist.instances[expected]
    inputs = [pin for pin, direction in cells[enable["master"]]["pins"].items() if direction == "input"]
    sources = []
    faults = []
    for pin in inputs:
        nets = enable["pins"].get(pin, [])
        if len(nets) != 1:
            faults.append(f"{expected}/{pin} is open")
            continue
        (source, source_pin), inversions = logic_driver(netlist, cells, drivers, nets[0])
        if source not in flops or source_pin != "QN" or inversions % 2:
            shown = f"{source}/{source_pin}" if source else "a constant or nothing"
            faults.append(f"{expected}/{pin} reads {shown} with {inversions} inversions, not the QN of a flop of {gate}")
            continue
        sources.append(source)
    if not faults and sorted(sources) != sorted(flops):
        faults.append(f"{expected} reads {', '.join(sources)}, not both flops of {gate}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="share of flip-flops clocked through a clock gate")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="okabena_dtx")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--list", type=int, default=12, help="ungated register groups to print")
    parser.add_argument("--used-spares", metavar="FILE", help="spares that a fix rewired, which count as the design's")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        netlist = Netlist(args.netlist, args.top)
        used = read_used_spares(args.used_spares)
    except (OSError, NetlistError, UsedSparesError) as error:
        print(f"gated flops: {error}", file=sys.stderr)
        return 1

    # taps and fill have no pins, and no Liberty view
    for name in [name for name, inst in netlist.instances.items() if not inst["pins"]]:
        del netlist.instances[name]
    unknown = sorted({inst["master"] for inst in netlist.instances.values()} - set(cells))
    if unknown:
        print(f"gated flops: no Liberty view of {', '.join(unknown[:5])}", file=sys.stderr)
        return 1

    # drivers of every net, from output pins of cells and macros
    drivers = {}
    for name, inst in netlist.instances.items():
        for pin, nets in inst["pins"].items():
            if cells[inst["master"]]["pins"].get(pin) != "output":
                continue
            for net in nets:
                net = netlist.resolve(net)
                if net in drivers:
                    print(f"gated flops: net {net} has two drivers", file=sys.stderr)
                    return 1
                drivers[net] = (name, pin)

    gated = 0
    ungated = Counter()
    reasons = Counter()
    synchronizers = 0
    flops = 0
    spares = 0
    spares_gated = 0
    spare_gates = {}
    misplaced = []
    used_flops = 0
    for name, inst in sorted(netlist.instances.items()):
        cell = cells[inst["master"]]
        is_spare = spare_flop(name) and name not in used
        if cell["kind"] != "ff":
            if spare_flop(name):
                misplaced.append(f"{name} ({inst['master']}) is no flip-flop")
            continue
        flops += 1
        scope = name.rsplit(".", 1)[0] if "." in name else "(top)"
        if SYNCHRONIZER_CELL.match(inst["master"]):
            synchronizers += 1
            ungated[scope] += 1
            reasons["synchronizer"] += 1
            continue
        kind, where = clock_source(netlist, cells, drivers, name, cell["clock"])
        if kind in ("unconnected", "undriven", "constant", "loop"):
            print(f"gated flops: clock of {name} is {kind} ({where})", file=sys.stderr)
            return 1

        # Spare flops and spare gates belong to each other alone. A used gate is a clock gate of
        # the design, and an unused flop of its pair may stay behind it.
        behind_spare_gate = kind in ("gated", "constant enable") and bool(spare_rules.GATE_NAME.match(where))
        if is_spare:
            spares += 1
            if behind_spare_gate:
                spare_gates.setdefault(where, []).append(name)
            if kind != "gated" or not behind_spare_gate:
                misplaced.append(f"spare flop {name} has clock source {kind} ({where})")
        elif behind_spare_gate and where not in used:
            if name in used:
                misplaced.append(f"{name} is on the list of used spares, but its gate {where} is not")
            else:
                misplaced.append(f"{name} is clocked through the spare gate {where}")
        used_flops += name in used

        if kind == "gated":
            gated += 1
            spares_gated += is_spare
            continue
        ungated[scope] += 1
        reasons[f"{kind} {where}"] += 1

    groups = {match.group(1) for match in map(spare_rules.SPARE_NAME.match, netlist.instances) if match}
    for group in sorted(groups):
        if not any(spare_flop(name) and name.startswith(f"spare_{group}_") for name in netlist.instances):
            misplaced.append(f"spare group {group} has no flop")

    # spare gate enables, and the clock of the used gates
    live_enables = 0
    used_gates = 0
    for gate in sorted(name for name in netlist.instances if spare_rules.GATE_NAME.match(name)):
        if gate in used:
            used_gates += 1
            clock_pin = cells[netlist.instances[gate]["master"]]["gate_clock"]
            kind, where = clock_source(netlist, cells, drivers, gate, clock_pin)
            if kind != "port":
                misplaced.append(f"used spare gate {gate}/{clock_pin} is not on the clock tree ({kind} {where})")
            continue
        faults = spare_enable_faults(netlist, cells, drivers, gate, spare_gates.get(gate, []))
        live_enables += not faults
        misplaced += faults
    for enable in sorted(name for name in netlist.instances if spare_rules.ENABLE_NAME.match(name)):
        if enable.removesuffix("_enable") not in netlist.instances:
            misplaced.append(f"{enable} has no spare gate")

    if flops == 0:
        print("gated flops: the netlist holds no flip-flop", file=sys.stderr)
        return 1
    if synchronizers != SYNCHRONIZER_COUNT:
        print(f"gated flops: {synchronizers} synchronizer flops found, expected {SYNCHRONIZER_COUNT}", file=sys.stderr)
        return 1

    share = 100.0 * gated / flops
    design_flops = flops - spares
    design_gated = gated - spares_gated
    print(f"netlist {args.netlist}: {flops} flip-flops, {gated} behind a clock gate, {flops - gated} ungated")
    print(f"spare flops: {spares}, {spares_gated} of them behind {len(set(spare_gates) - set(used))} spare clock gates, "
          f"{live_enables} of these enabled by the OR of their pair")
    if used:
        print(f"used spares: {len(used)} listed (flops {used_flops}, clock gates {used_gates}), "
              f"counted as the design's")
    print(f"without the spare flops: {design_flops} flip-flops, {design_gated} behind a clock gate")
    print("ungated flops by source:")
    for reason, count in reasons.most_common():
        print(f"  {count:6d}  {reason}")
    print("ungated flops by scope:")
    for scope, count in ungated.most_common(args.list):
        print(f"  {count:6d}  {scope}")
    design_share = 100.0 * design_gated / design_flops if design_flops else 0.0
    print(f"FIGURE gated_flops_pct {share:.2f}")
    print(f"FIGURE gated_flops_without_spares_pct {design_share:.2f}")

    failed = False
    listed = used_spare_faults(used, {name: inst["master"] for name, inst in netlist.instances.items()})
    for fault in listed[:args.list]:
        print(f"gated flops: FAIL, {fault}")
    if listed:
        print(f"gated flops: FAIL, the list of used spares does not fit the netlist ({len(listed)})")
        failed = True
    for reason in misplaced[:args.list]:
        print(f"gated flops: FAIL, {reason}")
    if misplaced:
        print(f"gated flops: FAIL, spare flops or gates out of their class ({len(misplaced)})")
        failed = True
    if share < LIMIT_PCT:
        print(f"gated flops: FAIL, {share:.2f}% with the spare flops is below {LIMIT_PCT:.0f}%")
        failed = True
    if failed:
        return 1
    print(f"gated flops: PASS, {share:.2f}% with the spare flops ({design_share:.2f}% without) "
          f"against at least {LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Compare the timing arcs of a block's Liberty views at the slow, typical and fast corners.

Each view must hold a pin for every port bit of the RTL, in its direction. Every arc that all views carry must be at least as slow at each corner as at the next faster
one, compared at the table indices that the views share. A setup or hold value is a data delay
less the clock's insertion, and both grow towards the slow corner, so the value itself can fall.
The view's own insertion (its max_clock_tree_path) is therefore added to a setup value and a
hold value is taken from it before the comparison. Every finding, and every line that can't be
parsed, makes the script exit 1.
"""

import argparse
import re
import sys

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|([{}();:,])|([^\s{}();:,"]+))', re.S)
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


class ParseError(Exception):
    pass


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise ParseError(f"line {line}: unreadable text {text[position:position + 30]!r}")
            return
        position = match.end()
        comment, string, continuation, symbol, word = match.groups()
        if comment or continuation:
            continue
        yield (string[1:-1] if string else symbol or word), match.start()


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []


def parse(text):
    stream = list(tokens(text))
    index = 0

    def line_of(position):
        return text.count("\n", 0, position) + 1

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise ParseError("unexpected end of file")
        value, line = stream[index]
        if expected is not None and value != expected:
            raise ParseError(f"line {line_of(line)}: expected {expected!r}, found {value!r}")
        index += 1
        return value, line

    def body(group):
        while True:
            name, line = take()
            if name == "}":
                return
            following, _ = take()
            if following == ":":
                value, _ = take()
                take(";")
                group.attributes[name] = value
            elif following == "(":
                args = []
                while True:
                    value, _ = take()
                    if value == ")":
                        break
                    if value != ",":
                        args.append(value)
                after, after_line = take()
                if after == "{":
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                elif after == ";":
                    group.complex.setdefault(name, []).append(args)
                else:
                    raise ParseError(f"line {line_of(after_line)}: expected '{{' or ';' after {name}(...), found {after!r}")
            else:
                raise ParseError(f"line {line_of(line)}: unreadable statement at {name!r}")

    kind, _ = take()
    take("(")
    args = []
    while True:
        value, _ = take()
        if value == ")":
            break
        if value != ",":
            args.append(value)
    take("{")
    library = Group(kind, args)
    body(library)
    if index != len(stream):
        raise ParseError(f"line {line_of(stream[index][1])}: text after the library group")
    if library.kind != "library":
        raise ParseError(f"the file holds a {library.kind} group, not a library")
    return library


def numbers(values, what):
    try:
        return [float(item) for value in values for item in value.split(",") if item.strip()]
    except ValueError as error:
        raise ParseError(f"{what}: {error}") from None


def table(group, templates, what):
    indices = []
    template = templates.get(group.args[0] if group.args else "scalar")
    for axis in ("index_1", "index_2", "index_3"):
        own = group.complex.get(axis)
        if own:
            indices.append(numbers(own[0], what))
        elif template is not None and axis in template:
            indices.append(template[axis])
    values = numbers(group.complex.get("values", [[]])[0], what)
    size = 1
    for axis in indices:
        size *= len(axis)
    if len(values) != size:
        raise ParseError(f"{what}: {len(values)} values for indices of {size}")
    return indices, values


def arcs(library, name):
    templates = {"scalar": {}}
    for group in library.groups:
        if group.kind.endswith("_template"):
            templates[group.args[0]] = {axis: numbers(group.complex[axis][0], f"{name} {group.args[0]}")
                                        for axis in ("index_1", "index_2", "index_3") if axis in group.complex}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ParseError(f"{name} holds {len(cells)} cells, not one")
    found = {}
    directions = {}

    def pins(group, direction=None):
        for child in group.groups:
            if child.kind == "pin":
                yield child, child.attributes.get("direction", direction)
            elif child.kind == "bus":
                yield from pins(child, child.attributes.get("direction"))

    for pin, direction in pins(cells[0]):
        directions[pin.args[0]] = direction
        for timing in (group for group in pin.groups if group.kind == "timing"):
            key = (pin.args[0], timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", ""),
                   timing.attributes.get("timing_sense", ""), timing.attributes.get("sdf_cond", ""))
            for group in timing.groups:
                if group.kind in TABLES:
                    arc = key + (group.kind,)
                    if arc in found:
                        raise ParseError(f"{name}: two tables for {' '.join(filter(None, arc))}")
                    found[arc] = table(group, templates, f"{name} {' '.join(filter(None, arc))}")
    return found, directions


def read_ports(name):
    ports = {}
    with open(name) as file:
        for line in file:
            if not line.strip() or line.startswith("module "):
                continue
            match = re.fullmatch(r"(input|output|inout) \[(\d+):(\d+)\] (\S+)", line.strip())
            if not match:
                raise ParseError(f"{name}: unread line {line.strip()!r}")
            direction, msb, lsb, port = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
            if msb == 0 and lsb == 0:
                ports[port] = direction
            else:
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    ports[f"{port}[{bit}]"] = direction
    if not ports:
        raise ParseError(f"{name} lists no port")
    return ports


def insertion(library, arc, point):
    pin, related, kind = arc[:3]
    edge = "cell_rise" if kind.endswith("_rising") else "cell_fall"
    tree = library.get((related, "", "max_clock_tree_path", "positive_unate", "", edge))
    if tree is None or len(tree[0]) != 1 or point[0] not in tree[0][0]:
        return None
    return value_at(tree[0], tree[1], point[:1])


def value_at(indices, values, point):
    position = 0
    for axis, coordinate in zip(indices, point):
        position = position * len(axis) + axis.index(coordinate)
    return values[position]


def common_points(tables):
    axes = []
    for axis in range(len(tables[0][0])):
        shared = set(tables[0][0][axis])
        for indices, _ in tables[1:]:
            if len(indices) != len(tables[0][0]):
                return None
            shared &= set(indices[axis])
        axes.append(sorted(shared))
    points = [()]
    for axis in axes:
        points = [point + (value,) for point in points for value in axis]
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", nargs="+", help="Liberty files from the slowest corner to the fastest")
    parser.add_argument("--ports", required=True, help="port list of the RTL, as Yosys's portlist writes it")
    parser.add_argument("--delay-arc", action="append", default=[], metavar="PIN:RELATED:EDGE",
                        help="a delay arc that every view must carry, such as st_valid:rst_n:fall")
    options = parser.parse_args()
    if len(options.views) < 2:
        parser.error("name at least two views")

    findings = []
    required = []
    for text in options.delay_arc:
        fields = text.split(":")
        if len(fields) != 3 or fields[2] not in ("rise", "fall"):
            parser.error(f"--delay-arc {text}: give PIN:RELATED:rise or PIN:RELATED:fall")
        required.append(fields)
    try:
        ports = read_ports(options.ports)
        libraries = []
        for name in options.views:
            with open(name) as file:
                library, directions = arcs(parse(file.read()), name)
            libraries.append(library)
            for port, direction in sorted(ports.items()):
                if port not in directions:
                    findings.append(f"{name} has no pin {port}")
                elif directions[port] != direction:
                    findings.append(f"{name}: {port} is {directions[port]}, the RTL has {direction}")
            findings += [f"{name}: {pin} is no port of the RTL" for pin in sorted(set(directions) - set(ports))]
            for pin, related, edge in required:
                if not any(arc[0] == pin and arc[1] == related and arc[5] == f"cell_{edge}" for arc in library):
                    findings.append(f"{name} has no {edge} delay arc from {related} to {pin}")
    except (OSError, ParseError) as error:
        print(f"liberty corners: {error}")
        return 1

    compared = 0
    values = 0
    shared = set(libraries[0])
    for library in libraries[1:]:
        shared &= set(library)
    if not shared:
        findings.append("the views share no timing arc")
    for arc in sorted(shared):
        tables = [library[arc] for library in libraries]
        points = common_points(tables)
        label = " ".join(filter(None, arc))
        if not points:
            findings.append(f"{label}: the views share no table index")
            continue
        compared += 1
        for point in points:
            column = [value_at(indices, table_values, point) for indices, table_values in tables]
            if arc[2].startswith(("setup_", "hold_")):
                trees = [insertion(library, arc, point) for library in libraries]
                if None in trees:
                    findings.append(f"{label} at {point}: a view has no clock insertion of {arc[1]} there")
                    break
                column = [value + tree if arc[2].startswith("setup_") else tree - value
                          for value, tree in zip(column, trees)]
            values += 1
            for slower, faster, slow_name, fast_name in zip(column, column[1:], options.views, options.views[1:]):
                if faster > slower:
                    findings.append(f"{label} at {point}: {fast_name} has {faster:g}, above {slower:g} of {slow_name}")
                    break

    for finding in findings[:20]:
        print(f"liberty corners: {finding}")
    if len(findings) > 20:
        print(f"liberty corners: ... and {len(findings) - 20} more")
    only = sum(len(set(library) - shared) for library in libraries)
    print(f"liberty corners: {len(ports)} port bits, {compared} arc tables in all {len(libraries)} views, "
          f"{values} shared points compared, "
          f"{only} tables in only some views, {len(findings)} findings")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())

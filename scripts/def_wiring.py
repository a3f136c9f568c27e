#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

SECTION_HEAD = re.compile(
    r"^(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|PINPROPERTIES|SPECIALNETS|NETS|BLOCKAGES|REGIONS|GROUPS|"
    r"SCANCHAINS|STYLES|FILLS|COMPONENTMASKSHIFT|PROPERTYDEFINITIONS)\b[^\n]*\n", re.M)
STATEMENT = re.compile(r"\n *- ")
FIRST_STATEMENT = re.compile(r" *- ")
WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SETTING = re.compile(r"^\s*set\s+(\w+)\s+(.+?)\s*$")
SHOWN_NAMES = 5


class LayoutError(Exception):
    pass


class Mismatch(Exception):
    pass


class Section:
    def __init__(self, name, head, prefix, statements):
        self.name = name
        self.head = head
        self.prefix = prefix
        self.statements = statements

    def text(self):
        return self.head + self.prefix + "".join(text for _, text in self.statements) + f"END {self.name}\n"


class Layout:
    """A DEF file as the lines outside its sections and the statements of each section, in order."""

    def __init__(self, path):
        self.path = str(path)
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise LayoutError(f"cannot read {path}: {error.strerror}") from error
        self.parts = []
        self.sections = {}
        position = 0
        while head := SECTION_HEAD.search(text, position):
            self.parts.extend(("line", line) for line in text[position:head.start()].splitlines(keepends=True))
            name = head[1]
            end = text.find(f"\nEND {name}\n", head.end() - 1)
            if end < 0:
                raise LayoutError(f"{path}: section {name} has no END")
            body = text[head.end():end + 1]
            starts = [match.start() + 1 for match in STATEMENT.finditer(body)]
            if FIRST_STATEMENT.match(body):
                starts.insert(0, 0)
            if not starts:
                starts = [0] if body else []
            statements = []
            for first, last in zip(starts, starts[1:] + [len(body)]):
                statement = body[first:last]
                words = statement.split(None, 2)
                label = words[1] if len(words) > 1 and words[0] == "-" else str(len(statements))
                statements.append((label, statement))
            if name in self.sections:
                raise LayoutError(f"{path}: section {name} appears twice")
            section = Section(name, head[0], body[:starts[0]] if starts else "", statements)
            if section.prefix.strip():
                raise LayoutError(f"{path}: section {name} holds text before its first statement")
            self.sections[name] = section
            self.parts.append(("section", name))
            position = end + len(f"\nEND {name}\n")
        self.parts.extend(("line", line) for line in text[position:].splitlines(keepends=True))
        if "NETS" not in self.sections:
            raise LayoutError(f"{path}: no NETS section")
        self.nets = {}
        for name, statement in self.sections["NETS"].statements:
            if name in self.nets:
                raise LayoutError(f"{path}: net {name} appears twice")
            if not statement.rstrip().endswith(";"):
                raise LayoutError(f"{path}: the statement of net {name} does not end with ';'")
            self.nets[name] = statement
        units = [line for kind, line in self.parts if kind == "line" and line.startswith("UNITS DISTANCE MICRONS")]
        if len(units) != 1:
            raise LayoutError(f"{path}: no UNITS DISTANCE MICRONS line")
        self.dbu = int(units[0].split()[3])

    def text(self):
        return "".join(value if kind == "line" else self.sections[value].text() for kind, value in self.parts)

    def vias(self):
        """Metal layers of the vias that the VIAS section defines."""
        layers = {}
        section = self.sections.get("VIAS")
        for name, statement in section.statements if section else []:
            found = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
            if found:
                layers[name] = (found[1], found[2])
            else:
                layers[name] = tuple(dict.fromkeys(re.findall(r"\+ RECT (\S+)", statement)))
        return layers


class Technology:
    """Routing layers in order and the layers of each via, from the technology LEF."""

    def __init__(self, path):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise LayoutError(f"cannot read {path}: {error.strerror}") from error
        self.layers = []
        for name, kind in re.findall(r"^LAYER (\S+)\s*\n\s*TYPE (\w+)", text, re.M):
            if kind == "ROUTING" and name not in self.layers:
                self.layers.append(name)
        self.vias = {}
        for name, body in re.findall(r"^VIA (\S+)[^\n]*\n(.*?)^END \1\b", text, re.M | re.S):
            self.vias[name] = tuple(layer for layer in re.findall(r"^\s*LAYER (\S+) ;", body, re.M) if layer in self.layers)
        if not self.layers or not self.vias:
            raise LayoutError(f"{path}: no routing layers or vias")

    def level(self, layer):
        if layer not in self.layers:
            raise LayoutError(f"layer {layer} is not a routing layer of the technology")
        return self.layers.index(layer)

    def via_layers(self, name, block_vias):
        layers = block_vias.get(name) or self.vias.get(name)
        if not layers:
            raise LayoutError(f"via {name} is defined neither in the DEF nor in the technology LEF")
        metals = sorted((layer for layer in layers if layer in self.layers), key=self.level)
        return metals[0], metals[-1]


def split_net(statement):
    """The words of a net statement outside its wiring, and the wiring as a list of its words."""
    words = statement.split()
    if words[-1] == ";":
        words = words[:-1]
    elif words[-1].endswith(";"):
        words[-1] = words[-1][:-1]
    plain, wiring = [], []
    index = 0
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words) and words[index + 1] in WIRING_KEYWORDS:
            end = index + 1
            while end < len(words) and words[end] != "+":
                end += 1
            wiring.append(words[index + 1:end])
            index = end
        else:
            plain.append(words[index])
            index += 1
    return plain, wiring


def pin_count(statement):
    """Connections of a net statement: the parenthesized groups between its name and its first option."""
    count, depth = 0, 0
    for word in statement.split()[2:]:
        if word == "(":
            depth += 1
            count += depth == 1
        elif word == ")":
            depth -= 1
        elif depth == 0:
            break
    return count


def measure(wiring, technology, block_vias):
    """Wire length in database units and via count by layer, and the patches, of a net's wiring."""
    lengths, vias, patches = {}, {}, 0
    for part in wiring:
        if part[0] != "ROUTED":
            raise LayoutError(f"wiring of kind {part[0]}")
        words = part[1:]
        pieces = []
        for word in words:
            if word == "NEW":
                pieces.append([])
            else:
                if not pieces:
                    pieces.append([])
                pieces[-1].append(word)
        for piece in pieces:
            layer = piece[0]
            technology.level(layer)
            point = None
            index = 1
            while index < len(piece):
                word = piece[index]
                if word == "(":
                    close = piece.index(")", index)
                    values = piece[index + 1:close]
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    if point is not None:
                        lengths[layer] = lengths.get(layer, 0) + abs(x - point[0]) + abs(y - point[1])
                    point = (x, y)
                    index = close + 1
                elif word == "RECT":
                    patches += 1
                    lengths.setdefault(layer, 0)
                    index = piece.index(")", index) + 1
                elif word == "VIRTUAL":
                    close = piece.index(")", index)
                    values = piece[index + 2:close]
                    point = (point[0] if values[0] == "*" else int(values[0]), point[1] if values[1] == "*" else int(values[1]))
                    index = close + 1
                elif word in ("MASK", "STYLE", "TAPERRULE"):
                    index += 2
                elif word == "TAPER":
                    index += 1
                else:
                    bottom, top = technology.via_layers(word, block_vias)
                    vias[bottom] = vias.get(bottom, 0) + 1
                    layer = top if layer == bottom else bottom
                    index += 1
    return lengths, vias, patches


def read_changed(path):
    try:
        names = [line.strip() for line in Path(path).read_text().splitlines()]
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}") from error
    names = [name for name in names if name]
    if not names:
        raise LayoutError(f"{path} names no net")
    if len(set(names)) != len(names):
        raise LayoutError(f"{path} names a net twice")
    return names


def top_layer(config):
    for line in Path(config).read_text().splitlines():
        found = SETTING.match(line)
        if found and found[1] == "signal_layers":
            return found[2].split("-")[-1]
    raise LayoutError(f"{config} sets no signal_layers")


def shown(names):
    names = list(names)
    more = f" and {len(names) - SHOWN_NAMES} more" if len(names) > SHOWN_NAMES else ""
    return ", ".join(names[:SHOWN_NAMES]) + more


def check_layers(layout, names, technology, highest):
    """Every wire and via of the named nets stays at or below the highest signal layer."""
    block_vias = layout.vias()
    limit = technology.level(highest)
    for name in names:
        _, wiring = split_net(layout.nets[name])
        lengths, vias, _ = measure(wiring, technology, block_vias)
        above = [layer for layer in lengths if technology.level(layer) > limit]
        above += [technology.layers[technology.level(layer) + 1] for layer in vias if technology.level(layer) >= limit]
        if above:
            raise Mismatch(f"net {name} has wiring on {', '.join(sorted(set(above)))}, above {highest}")


def splice(arguments):
    Path(arguments.out).unlink(missing_ok=True)
    patched = Layout(arguments.patched)
    scratch = Layout(arguments.scratch)
    changed = read_changed(arguments.changed)
    technology = Technology(arguments.tech_lef)

    missing = [name for name in changed if name not in patched.nets]
    if missing:
        raise Mismatch(f"changed nets missing from {patched.path}: {shown(missing)}")
    if set(scratch.nets) != set(patched.nets):
        raise Mismatch(f"{scratch.path} and {patched.path} hold other nets: "
                       f"{shown(sorted(set(scratch.nets) ^ set(patched.nets)))}")
    still_wired = [name for name in changed if split_net(patched.nets[name])[1]]
    if still_wired:
        raise Mismatch(f"changed nets that keep wires in {patched.path}: {shown(still_wired)}")
    rerouted = set(changed)
    routed_held = [name for name, statement in scratch.nets.items() if name not in rerouted and split_net(statement)[1]]
    if routed_held:
        raise Mismatch(f"nets outside the changed nets have wires in {scratch.path}, so they were not held: {shown(routed_held)}")

    replaced = {}
    for name in changed:
        plain, wiring = split_net(scratch.nets[name])
        if plain != split_net(patched.nets[name])[0]:
            raise Mismatch(f"net {name} has other connections or settings in {scratch.path} than in {patched.path}")
        if not wiring and pin_count(scratch.nets[name]) > 1:
            raise Mismatch(f"net {name} has no wires in {scratch.path}")
        if any(part[0] != "ROUTED" for part in wiring):
            raise Mismatch(f"net {name} has wiring other than ROUTED in {scratch.path}")
        replaced[name] = scratch.nets[name]

    # the fixed DEF defines only the vias of the patched one
    patched_vias = patched.vias()
    for name, layers in scratch.vias().items():
        if patched_vias.get(name) != layers:
            used = [net for net in changed if re.search(rf"\s{re.escape(name)}\s", replaced[net])]
            if used:
                raise Mismatch(f"via {name} of {scratch.path} is not in {patched.path}, and nets use it: {shown(used)}")

    section = patched.sections["NETS"]
    section.statements = [(name, replaced.get(name, statement)) for name, statement in section.statements]
    patched.nets.update(replaced)
    check_layers(patched, changed, technology, top_layer(arguments.config))
    Path(arguments.out).write_text(patched.text())
    wired = sum(1 for name in changed if split_net(replaced[name])[1])
    print(f"splice: {len(changed)} changed nets from {scratch.path}, {wired} with wires, into {arguments.out}")


def compare_layouts(release, fixed, changed):
    """The differences outside the changed nets, as messages naming the first of them."""
    changed = set(changed)
    faults = []
    release_lines = [value for kind, value in release.parts if kind == "line"]
    fixed_lines = [value for kind, value in fixed.parts if kind == "line"]
    if release_lines != fixed_lines:
        for old, new in zip(release_lines, fixed_lines):
            if old != new:
                faults.append(f"a line outside the sections differs: '{old.strip()}' against '{new.strip()}'")
                break
        else:
            faults.append(f"{len(release_lines)} lines outside the sections against {len(fixed_lines)}")
    release_order = [value for kind, value in release.parts if kind == "section"]
    fixed_order = [value for kind, value in fixed.parts if kind == "section"]
    if release_order != fixed_order:
        faults.append(f"sections {' '.join(release_order)} against {' '.join(fixed_order)}")

    for name in release_order:
        if name == "NETS" or name not in fixed.sections:
            continue
        old, new = release.sections[name], fixed.sections[name]
        if old.head != new.head:
            faults.append(f"{name} count '{old.head.strip()}' against '{new.head.strip()}'")
        if old.statements != new.statements:
            old_names = [label for label, _ in old.statements]
            new_names = [label for label, _ in new.statements]
            if old_names != new_names:
                differing = sorted(set(old_names) ^ set(new_names)) or ["their order"]
                faults.append(f"{name} holds other statements: {shown(differing)}")
            else:
                differing = [label for (label, a), (_, b) in zip(old.statements, new.statements) if a != b]
                faults.append(f"{name} statements differ: {shown(differing)}")

    lost = [name for name in release.nets if name not in fixed.nets and name not in changed]
    if lost:
        faults.append(f"nets missing from {fixed.path}: {shown(lost)}")
    added = [name for name in fixed.nets if name not in release.nets and name not in changed]
    if added:
        faults.append(f"nets that {release.path} lacks and the changed nets do not name: {shown(added)}")
    absent = [name for name in changed if name not in fixed.nets]
    if absent:
        faults.append(f"changed nets missing from {fixed.path}: {shown(absent)}")
    differing = []
    for name, statement in release.nets.items():
        if name in changed or name not in fixed.nets or fixed.nets[name] == statement:
            continue
        old_plain, old_wiring = split_net(statement)
        new_plain, new_wiring = split_net(fixed.nets[name])
        parts = [part for part, same in (("connections", old_plain == new_plain), ("wiring", old_wiring == new_wiring)) if not same]
        differing.append(f"{name} ({' and '.join(parts) or 'layout of the statement'})")
    if differing:
        faults.append(f"{len(differing)} unchanged nets differ: {shown(differing)}")
    order = [name for name in release.nets if name not in changed]
    if not lost and not differing and order != [name for name in fixed.nets if name not in changed]:
        faults.append("the unchanged nets stand in another order")
    if fixed.sections["NETS"].head != f"NETS {len(fixed.nets)} ;\n":
        faults.append(f"{fixed.path} counts '{fixed.sections['NETS'].head.strip()}' for {len(fixed.nets)} nets")
    return faults, len(release.nets) - len(changed & set(release.nets))


def compared(arguments):
    if arguments.release_sha256:
        digest = hashlib.sha256(Path(arguments.release).read_bytes()).hexdigest()
        if not digest.startswith(arguments.release_sha256.lower()):
            raise Mismatch(f"{arguments.release} has sha256 {digest[:12]}, not the released layout's {arguments.release_sha256}")
    release = Layout(arguments.release)
    fixed = Layout(arguments.fixed)
    changed = read_changed(arguments.changed)
    faults, count = compare_layouts(release, fixed, changed)
    if faults:
        raise Mismatch(f"{arguments.fixed} differs from {arguments.release} outside the changed nets:\n  " + "\n  ".join(faults))
    technology = Technology(arguments.tech_lef)
    check_layers(fixed, changed, technology, top_layer(arguments.config))
    return release, fixed, changed, technology, count


def compare(arguments):
    _, _, changed, _, count = compared(arguments)
    print(f"compare: {count} unchanged nets identical, {len(changed)} changed nets, every other section and line identical")


def summary(arguments):
    target = Path(arguments.out)
    target.unlink(missing_ok=True)
    release, fixed, changed, technology, count = compared(arguments)
    release_vias, fixed_vias = release.vias(), fixed.vias()
    totals = {"released": ({}, {}, 0), "fixed": ({}, {}, 0)}
    rows = []
    for name in changed:
        figures = {}
        for label, layout, vias in (("released", release, release_vias), ("fixed", fixed, fixed_vias)):
            statement = layout.nets.get(name)
            wiring = split_net(statement)[1] if statement else []
            lengths, cuts, patches = measure(wiring, technology, vias)
            figures[label] = (statement, lengths, cuts)
            total_lengths, total_cuts, total_patches = totals[label]
            for layer, value in lengths.items():
                total_lengths[layer] = total_lengths.get(layer, 0) + value
            for layer, value in cuts.items():
                total_cuts[layer] = total_cuts.get(layer, 0) + value
            totals[label] = (total_lengths, total_cuts, total_patches + patches)
        old, new = figures["released"], figures["fixed"]
        if old[0] is None:
            state = "new"
        elif not split_net(new[0])[1]:
            state = "no wires"
        elif not split_net(old[0])[1]:
            state = "routed, unwired before"
        else:
            state = "rerouted"
        rows.append((name, state, pin_count(new[0]), sum(old[1].values()), sum(new[1].values()),
                     sum(old[2].values()), sum(new[2].values())))

    def um(value):
        return f"{value / fixed.dbu:.3f}"

    old_lengths, old_cuts, old_patches = totals["released"]
    new_lengths, new_cuts, new_patches = totals["fixed"]
    layers = [layer for layer in technology.layers if layer in old_lengths or layer in new_lengths
              or layer in old_cuts or layer in new_cuts]
    lines = [
        f"Released layout: {release.path}",
        f"Fixed layout: {fixed.path}",
        f"Nets compared: {count} unchanged nets, each identical in connections and wiring",
        f"Changed nets: {len(changed)}",
        "Every other section and line identical: SPECIALNETS, COMPONENTS, PINS, VIAS, ROWS, TRACKS, DIEAREA and the rest",
        "",
        "Wiring of the changed nets by layer (um; vias up from the layer)",
        "",
        f"{'layer':<8}{'released':>12}{'fixed':>12}{'change':>12}{'vias before':>14}{'vias after':>12}",
    ]
    for layer in layers:
        before, after = old_lengths.get(layer, 0), new_lengths.get(layer, 0)
        lines.append(f"{layer:<8}{um(before):>12}{um(after):>12}{um(after - before):>12}"
                     f"{old_cuts.get(layer, 0):>14}{new_cuts.get(layer, 0):>12}")
    before, after = sum(old_lengths.values()), sum(new_lengths.values())
    lines.append(f"{'total':<8}{um(before):>12}{um(after):>12}{um(after - before):>12}"
                 f"{sum(old_cuts.values()):>14}{sum(new_cuts.values()):>12}")
    lines += [f"Patches: {old_patches} before, {new_patches} after", "", "Nets rerouted", "",
              f"{'net':<40}{'state':<24}{'pins':>6}{'um before':>12}{'um after':>12}{'vias before':>13}{'vias after':>12}"]
    for name, state, pins, length_before, length_after, vias_before, vias_after in rows:
        lines.append(f"{name:<40}{state:<24}{pins:>6}{um(length_before):>12}{um(length_after):>12}{vias_before:>13}{vias_after:>12}")
    target.write_text("\n".join(lines) + "\n")
    print(f"summary: {count} unchanged nets identical, {len(changed)} changed nets, {um(after)} um of wire and "
          f"{sum(new_cuts.values())} vias on them, in {target}")


def main():
    parser = argparse.ArgumentParser(description="wiring of a metal-only fix between DEF files")
    commands = parser.add_subparsers(dest="command", required=True)
    joined = commands.add_parser("splice", help="replaces the changed nets of the patched DEF by their routes")
    joined.add_argument("--patched", required=True)
    joined.add_argument("--scratch", required=True)
    joined.add_argument("--out", required=True)
    for name in ("compare", "summary"):
        command = commands.add_parser(name, help="fails on any difference outside the changed nets"
                                      + (", then writes the summary" if name == "summary" else ""))
        command.add_argument("--release", required=True)
        command.add_argument("--fixed", required=True)
        command.add_argument("--release-sha256", help="leading digits of the released DEF's sha256")
        if name == "summary":
            command.add_argument("--out", required=True)
    for command in commands.choices.values():
        command.add_argument("--changed", required=True, help="changed nets, one a line as the DEF spells them")
        command.add_argument("--tech-lef", required=True)
        command.add_argument("--config", required=True, help="flow settings (flow/config.tcl)")
    arguments = parser.parse_args()
    try:
        {"splice": splice, "compare": compare, "summary": summary}[arguments.command](arguments)
    except Mismatch as error:
        print(f"{arguments.command}: FAIL: {error}", file=sys.stderr)
        return 1
    except (LayoutError, OSError, ValueError, IndexError) as error:
        print(f"{arguments.command}: cannot check: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())

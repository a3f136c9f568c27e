#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_rules as rules  # noqa: E402
from gated_flops import USED_SPARES_HEADER, UsedSparesError, read_used_spares  # noqa: E402

CHECK = Path(__file__).resolve().parent / "check_floorplan.py"
WORKERS = 4


class FaultError(Exception):
    pass


def section(text, name):
    """Start and end of a DEF section's statements, after its count line and before its END."""
    head = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    tail = re.search(rf"^END {name}\n", text, re.M)
    if not head or not tail:
        raise FaultError(f"the layout has no {name} section")
    return head, tail.start()


def rewrite(text, name, edit):
    """Passes every statement of a section through edit, which returns it changed or None to drop it."""
    head, end = section(text, name)
    body = text[head.end():end]
    statements = list(re.finditer(r"^\s*- (\S+) .*? ;\n", body, re.M | re.S))
    if sum(len(statement[0]) for statement in statements) != len(body):
        raise FaultError(f"the {name} section holds text outside its statements")
    kept = []
    for statement in statements:
        changed = edit(statement[1].replace("\\", ""), statement[0])
        if changed is not None:
            kept.append(changed)
    return f"{text[:head.start()]}{name} {len(kept)} ;\n{''.join(kept)}{text[end:]}"


def move_pin(text, cell, pin, source, target):
    """Takes a pin off one net and puts it on another."""
    found = []

    def edit(name, statement):
        if name == source:
            statement, count = re.subn(rf"\( {cell} {pin} \) ?", "", statement)
            found.append(count)
        elif name == target:
            statement = re.sub(rf"^(\s*- {target} )", rf"\g<1>( {cell} {pin} ) ", statement)
            found.append(1)
        return statement

    text = rewrite(text, "NETS", edit)
    if sorted(found) != [1, 1]:
        raise FaultError(f"{cell} {pin} is not on net {source}, or net {target} is missing")
    return text


def pair_of(text, group):
    """The spare gate whose enable takes the group's QN, and the enable pin on it."""
    statement = re.search(rf"^\s*- {rules.flop_net(int(group))} .*? ;\n", text, re.M | re.S)
    found = statement and re.search(r"\( spare_gate_(\d+)_enable ([AB]) \)", statement[0])
    if not found:
        raise FaultError(f"no enable cell takes {rules.flop_net(int(group))}")
    return int(found[1]), found[2]


def remove_group(text, group):
    prefix = f"spare_{group}_"
    text = rewrite(text, "COMPONENTS", lambda name, statement: None if name.startswith(prefix) else statement)
    pin = re.compile(rf"\( {prefix}\w+ \w+ \) ?")
    return rewrite(text, "NETS", lambda name, statement: None if name.startswith(prefix) else pin.sub("", statement))


def untie_input(text, group):
    cell = rules.cell_name(int(group), "nand2", 0)
    found = []

    def edit(name, statement):
        if name == rules.tie_net(int(group)):
            statement, count = re.subn(rf"\( {cell} B \) ?", "", statement)
            found.append(count)
        return statement

    text = rewrite(text, "NETS", edit)
    if found != [1]:
        raise FaultError(f"{cell} B is not on net {rules.tie_net(int(group))}")
    return text


def swap_master(text, cell, master):
    text, count = re.subn(rf"^(\s*- {cell} ){master} ", rf"\g<1>{master[:-1]}R ", text, flags=re.M)
    if count != 1:
        raise FaultError(f"{cell} is not a {master} in the layout")
    return text


def swap_threshold(text, group):
    return swap_master(text, rules.cell_name(int(group), "inv", 0), rules.masters_of_group()["inv_0"])


def swap_enable_threshold(text, group):
    pair, _ = pair_of(text, group)
    return swap_master(text, rules.enable_name(pair), rules.ENABLE_MASTER)


def enable_on_tiehi(text, group):
    pair, pin = pair_of(text, group)
    return move_pin(text, rules.enable_name(pair), pin, rules.flop_net(int(group)), rules.high_net(int(group)))


def enable_tied_low(text, group):
    pair, _ = pair_of(text, group)
    return move_pin(text, rules.gate_name(pair), "ENA", rules.enable_net(pair), rules.tie_net(int(group)))


def unfix_enable(text, group):
    pair, _ = pair_of(text, group)
    text, count = re.subn(rf"^(\s*- {rules.enable_name(pair)} \S+ \+ )FIXED ", r"\g<1>PLACED ", text, flags=re.M)
    if count != 1:
        raise FaultError(f"{rules.enable_name(pair)} is not FIXED in the layout")
    return text


def add_net(text, statement):
    head, end = section(text, "NETS")
    count = int(head[1]) + 1
    return f"{text[:head.start()]}NETS {count} ;\n{text[head.end():end]}{statement}{text[end:]}"


def nearest_register(text, cell):
    """The design flop nearest a cell, by the DEF name that the NETS section uses."""
    head, end = section(text, "COMPONENTS")
    place = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)
    found = {match[1]: (match[2], int(match[3]), int(match[4])) for match in place.finditer(text, head.end(), end)}
    if cell not in found:
        raise FaultError(f"{cell} is not placed in the layout")
    _, x, y = found[cell]
    flops = [(abs(fx - x) + abs(fy - y), name) for name, (master, fx, fy) in found.items()
             if rules.FLOP_PATTERN.match(master) and not name.startswith("spare_")]
    if not flops:
        raise FaultError("the layout holds no design flop")
    return min(flops)[1]


def rewire_inverter(text, group):
    """A fix in miniature: the group's second inverter comes off its TIELO and goes in front of
    the D pin of the nearest design flop, on a net of its own. The new net is not routed."""
    cell = rules.cell_name(int(group), "inv", 1)
    flop = nearest_register(text, cell)
    data_pin = re.compile(rf"\( {re.escape(flop)} D \) ?")
    tie_pin = re.compile(rf"\( {cell} A \) ?")
    found = []

    def edit(name, statement):
        if name == rules.tie_net(int(group)):
            statement, count = tie_pin.subn("", statement)
            found.append(("tie", count))
        elif data_pin.search(statement):
            statement, count = data_pin.subn("", statement)
            statement = re.sub(r"^(\s*- \S+ )", lambda match: f"{match[1]}( {cell} A ) ", statement, count=1)
            found.append(("data", count))
        return statement

    text = rewrite(text, "NETS", edit)
    if sorted(found) != [("data", 1), ("tie", 1)]:
        raise FaultError(f"{cell} A is not on {rules.tie_net(int(group))}, or D of {flop} is not on one net")
    return add_net(text, f"    - fix_{group}_inv_1 ( {cell} Y ) ( {flop} D ) + USE SIGNAL ;\n"), flop


def move_east(text, cell):
    """Moves a cell by one site of the row, 0.054 um, to the east."""
    text, count = re.subn(rf"^(\s*- {cell} \S+ \+ FIXED \( )(\d+)( \d+ \))",
                          lambda match: f"{match[1]}{int(match[2]) + 54}{match[3]}", text, flags=re.M)
    if count != 1:
        raise FaultError(f"{cell} is not FIXED in the layout")
    return text


def write_list(path, used, extra=()):
    rows = ["\t".join(USED_SPARES_HEADER)]
    rows += [f"{name}\t{master}\t{use}" for name, (master, use) in sorted(used.items())]
    rows += [f"{name}\t{master}\t{use}" for name, master, use in extra]
    path.write_text("\n".join(rows) + "\n")
    return path


def untouched(text, group, used):
    """Whether a fault made in the group stays clear of the cells that the layout's fix used."""
    if any(name.startswith(f"spare_{group}_") for name in used):
        return False
    try:
        pair, _ = pair_of(text, group)
    except FaultError:
        return False
    return rules.gate_name(pair) not in used and rules.enable_name(pair) not in used


def faults(group):
    lvt = rules.masters_of_group()["inv_0"]
    enable = r"spare_gate_\d+_enable"
    return (
        ("removed_group", f"group {group} removed", remove_group, "spare groups",
         rf"groups (\d+, )*{group}(, \d+)* are missing"),
        ("untied_input", f"spare_{group}_nand2_0 B untied", untie_input, "spare ties",
         rf"spare_{group}_nand2_0 B is on no net, not on the TIELO net of group {group}"),
        ("rvt_spare", f"spare_{group}_inv_0 moved to RVT", swap_threshold, "spare groups",
         rf"spare_{group}_inv_0 is {lvt[:-1]}R, not {lvt}"),
        ("rvt_enable", f"enable cell of group {group} moved to RVT", swap_enable_threshold, "spare groups",
         rf"{enable} is {rules.ENABLE_MASTER[:-1]}R, not {rules.ENABLE_MASTER}"),
        ("enable_on_tiehi", f"enable input of group {group} on its TIEHI", enable_on_tiehi, "spare ties",
         rf"{enable} [AB] is on {rules.high_net(int(group))}, not on the QN net of spare_{group}_flop_0"),
        ("enable_tied_low", f"gate ENA on the TIELO of group {group}", enable_tied_low, "spare ties",
         rf"{enable} Y is on spare_enable_\d+ and drives nothing, not spare_gate_\d+ ENA alone"),
        ("unfixed_enable", f"enable cell of group {group} left PLACED", unfix_enable, "spare placement",
         rf"{enable} is PLACED, not FIXED"),
    )


def findings(log, check):
    """The lines under a check's FAIL line, or None if it did not fail."""
    lines = log.splitlines()
    for index, line in enumerate(lines):
        if line.startswith(f"FAIL {check}:"):
            found = []
            for following in lines[index + 1:]:
                if not following.startswith("  "):
                    break
                found.append(following.strip())
            return found
    return None


def main():
    parser = argparse.ArgumentParser(description="Shows the spare checks failing on layouts with one fault each.")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    layout = parser.add_mutually_exclusive_group(required=True)
    layout.add_argument("--placed", help="placed DEF")
    layout.add_argument("--final", help="final DEF")
    parser.add_argument("--config", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--group", default="01", help="the group that the faults are made in, not the last")
    parser.add_argument("--used-spares", metavar="FILE", help="the spares that the layout's own fix used")
    parser.add_argument("--base-sites", required=True, help="spare sites of the base layout's placement")
    parser.add_argument("--work", required=True, help="folder for the faulty copies and the logs")
    arguments = parser.parse_args()

    source = Path(arguments.final or arguments.placed)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        used = read_used_spares(arguments.used_spares)
    except (OSError, UsedSparesError) as error:
        print(f"FAIL setup: {error}")
        return 1
    text = source.read_text()
    groups = sorted(set(re.findall(r"^\s*- spare_(\d+)_flop_0 ", text, re.M)))
    if arguments.group not in groups[:-1]:
        print(f"FAIL setup: group {arguments.group} is not a group of {source} short of the last ({', '.join(groups[-1:])})")
        return 1
    group = arguments.group
    if not untouched(text, group, used):
        free = [number for number in groups[:-1] if untouched(text, number, used)]
        if not free:
            print("FAIL setup: the layout's fix uses a cell of every group short of the last, or of its pair")
            return 1
        print(f"note: the layout's fix uses group {group} or its pair, so the faults are made in group {free[0]}")
        group = free[0]

    # The faults are made once in the layout and once in a copy whose second inverter of the
    # group is wired in as a fix would wire it. The first series runs with the layout's own list,
    # the second with that list and the inverter.
    own_list = write_list(work / "used_spares.tsv", used)
    inverter = rules.cell_name(int(group), "inv", 1)
    master = rules.masters_of_group()["inv_1"]
    try:
        rewired, flop = rewire_inverter(text, group)
    except FaultError as error:
        print(f"FAIL {inverter} wired in: the copy could not be made: {error}")
        return 1
    fix_list = write_list(work / "used_spares_fix.tsv", used, [(inverter, master, f"inverts D of {flop}")])
    tied = rules.cell_name(int(group), "nand2", 1)
    tied_list = write_list(work / "used_spares_tied.tsv", used, [(tied, rules.masters_of_group()["nand2_1"], "left tied")])
    absent = f"spare_{len(groups):02d}_inv_0"
    absent_list = write_list(work / "used_spares_absent.tsv", used, [(inverter, master, f"inverts D of {flop}"),
                                                                     (absent, master, "a group that the layout lacks")])

    cases = [("original", "the layout itself", source, None, None, own_list)]
    copies = [("", "", text, own_list), ("fix_", f"with {inverter} wired in and listed, ", rewired, fix_list)]
    for prefix, preface, layout, listed in copies:
        if prefix:
            copy = work / f"{prefix}original.def"
            copy.write_text(layout)
            cases.append((f"{prefix}original", f"the layout {preface.removesuffix(', ')}", copy, None, None, listed))
        for name, title, make, check, pattern in faults(group):
            copy = work / f"{prefix}{name}.def"
            try:
                copy.write_text(make(layout, group))
            except FaultError as error:
                print(f"FAIL {preface}{title}: the fault could not be made: {error}")
                return 1
            cases.append((f"{prefix}{name}", f"{preface}{title}", copy, check, pattern, listed))
    lifted = rf"{inverter} A is on \S+, not on the TIELO net of group {group}"
    cases.append(("unlisted_fix", f"{inverter} wired in and left off the list", work / "fix_original.def",
                  "spare ties", lifted, own_list))
    cases.append(("listed_tied", f"{tied} on the list but still tied", source, "spare use",
                  rf"{tied} is on the list of used spares, but is still wired as a spare at rest", tied_list))
    cases.append(("listed_absent", f"{absent} on the list but not in the layout", work / "fix_original.def",
                  "spare use", rf"{absent} is on the list of used spares, but not in the layout", absent_list))
    moved = work / "fix_moved.def"
    try:
        moved.write_text(move_east(rewired, inverter))
    except FaultError as error:
        print(f"FAIL {inverter} moved: the fault could not be made: {error}")
        return 1
    cases.append(("fix_moved", f"with {inverter} wired in and listed, {inverter} moved one site east", moved,
                  "spare use", rf"{inverter} is {master} at .* in the base layout", fix_list))
    del text, rewired
    option = "--final" if arguments.final else "--placed"

    def run(case):
        name, _, path, _, _, listed = case
        command = [sys.executable, str(CHECK), "--floorplan", arguments.floorplan, option, str(path),
                   "--config", arguments.config, "--pending", arguments.pending,
                   "--used-spares", str(listed), "--base-sites", arguments.base_sites]
        if not arguments.final:
            command.append("--spares-only")
        with open(work / f"{name}.log", "w") as log:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode

    with ThreadPoolExecutor(WORKERS) as pool:
        codes = list(pool.map(run, cases))

    # The layout itself passes only if every spare check passes on it. Where a check already
    # fails on the layout, a faulty copy still has to show its own finding.
    passed = failed = 0
    for (name, title, path, check, pattern, _), code in zip(cases, codes):
        output = (work / f"{name}.log").read_text()
        if check is None:
            good = code == 0 and not re.search(r"^FAIL ", output, re.M)
            verdict = "passes the check" if good else f"fails the check (exit {code}), see {work / (name + '.log')}"
        else:
            found = findings(output, check) or []
            hit = next((line for line in found if re.search(pattern, line)), None)
            good = code != 0 and hit is not None
            verdict = (f"fails {check}: {hit}" if good else
                       f"was not caught by {check} (exit {code}), see {work / (name + '.log')}")
        print(f"{'PASS' if good else 'FAIL'} {title}: {verdict}")
        passed += good
        failed += not good
    print(f"spare_check_selftest: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_rules as rules  # noqa: E402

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
    parser.add_argument("--work", required=True, help="folder for the faulty copies and the logs")
    arguments = parser.parse_args()

    source = Path(arguments.final or arguments.placed)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    text = source.read_text()
    groups = sorted(set(re.findall(r"^\s*- spare_(\d+)_flop_0 ", text, re.M)))
    if arguments.group not in groups[:-1]:
        print(f"FAIL setup: group {arguments.group} is not a group of {source} short of the last ({', '.join(groups[-1:])})")
        return 1

    # the copies first, then one check run each
    cases = [("original", "the layout itself", source, None, None)]
    for name, title, make, check, pattern in faults(arguments.group):
        copy = work / f"{name}.def"
        try:
            copy.write_text(make(text, arguments.group))
        except FaultError as error:
            print(f"FAIL {title}: the fault could not be made: {error}")
            return 1
        cases.append((name, title, copy, check, pattern))
    del text
    option = "--final" if arguments.final else "--placed"

    def run(case):
        name, _, path, _, _ = case
        command = [sys.executable, str(CHECK), "--floorplan", arguments.floorplan, option, str(path),
                   "--config", arguments.config, "--pending", arguments.pending]
        if not arguments.final:
            command.append("--spares-only")
        with open(work / f"{name}.log", "w") as log:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode

    with ThreadPoolExecutor(WORKERS) as pool:
        codes = list(pool.map(run, cases))

    # The layout itself passes only if every spare check passes on it. Where a check already
    # fails on the layout, a faulty copy still has to show its own finding.
    passed = failed = 0
    for (name, title, path, check, pattern), code in zip(cases, codes):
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

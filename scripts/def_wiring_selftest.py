#!/usr/bin/env python3
import argparse
import hashlib
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import def_wiring  # noqa: E402

SCRIPT = Path(__file__).resolve().parent / "def_wiring.py"
WORKERS = 4


class FaultError(Exception):
    pass


def edit_statement(text, layout, section, name, edit):
    """Applies edit to one statement of a section and returns the whole text changed."""
    statement = dict(layout.sections[section].statements)[name]
    changed = edit(statement)
    if changed == statement:
        raise FaultError(f"the edit of {section} {name} changed nothing")
    if text.count(statement) != 1:
        raise FaultError(f"the statement of {section} {name} is not unique in the text")
    return text.replace(statement, changed)


def first_net(layout, skip, kind, pattern):
    for name, statement in layout.nets.items():
        if name not in skip and f"+ USE {kind}" in statement and re.search(pattern, statement):
            return name
    raise FaultError(f"no {kind.lower()} net outside the changed nets has wiring to edit")


VERTICAL = r"NEW (M\d) \( (\d+) (\d+) \) \( \* (\d+) \)"
HORIZONTAL = r"NEW (M\d) \( (\d+) (\d+) \) \( (\d+) \* \)"


def wire_moved(text, layout, changed):
    """An unchanged signal net's vertical segment moves one M3 track east."""
    name = first_net(layout, changed, "SIGNAL", VERTICAL)
    return name, edit_statement(text, layout, "NETS", name, lambda statement: re.sub(
        VERTICAL, lambda found: f"NEW {found[1]} ( {int(found[2]) + 36} {found[3]} ) ( * {found[4]} )", statement, count=1))


def clock_wire_changed(text, layout, changed):
    """An unchanged clock net's horizontal segment grows by 0.1 um."""
    name = first_net(layout, changed, "CLOCK", HORIZONTAL)
    return name, edit_statement(text, layout, "NETS", name, lambda statement: re.sub(
        HORIZONTAL, lambda found: f"NEW {found[1]} ( {found[2]} {found[3]} ) ( {int(found[4]) + 100} * )", statement, count=1))


def component_moved(text, layout, changed):
    """A placed cell moves one site east."""
    for name, statement in layout.sections["COMPONENTS"].statements:
        if "+ PLACED (" in statement and not re.match(r"\s*- \S+ (FILLER|TAPCELL)", statement):
            return name, edit_statement(text, layout, "COMPONENTS", name, lambda statement: re.sub(
                r"\+ PLACED \( (-?\d+) ", lambda found: f"+ PLACED ( {int(found[1]) + 54} ", statement, count=1))
    raise FaultError("no placed cell to move")


def stripe_moved(text, layout, changed):
    """An M8 stripe of the grid moves up by 0.1 um."""
    pattern = r"NEW M8 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)"
    for name, statement in layout.sections["SPECIALNETS"].statements:
        if re.search(pattern, statement):
            return name, edit_statement(text, layout, "SPECIALNETS", name, lambda statement: re.sub(
                pattern, lambda found: f"NEW M8 {found[1]} + SHAPE STRIPE ( {found[2]} {int(found[3]) + 100} ) "
                f"( {found[4]} {int(found[5]) + 100} )", statement, count=1))
    raise FaultError("no M8 stripe in SPECIALNETS")


def track_changed(text, layout, changed):
    """A track pattern of the die gets another step."""
    for line in text.splitlines(keepends=True):
        if line.startswith("TRACKS ") and " STEP " in line:
            changed_line = re.sub(r" STEP (\d+) ", lambda found: f" STEP {int(found[1]) + 1} ", line)
            if text.count(line) == 1:
                return "TRACKS", text.replace(line, changed_line)
    raise FaultError("no TRACKS line to change")


def held_net_routed(scratch_text, scratch, fixed, changed):
    """A net outside the changed nets keeps its wiring in the scratch DEF."""
    name = first_net(fixed, changed, "SIGNAL", VERTICAL)
    return name, edit_statement(scratch_text, scratch, "NETS", name, lambda statement: fixed.nets[name])


def routed_wired_changed(scratch, changed):
    for name in sorted(changed):
        if def_wiring.split_net(scratch.nets[name])[1] and re.search(r"NEW M[2-4] \(", scratch.nets[name]):
            return name
    raise FaultError("no changed net has wiring on M2 to M4 in the scratch DEF")


def changed_on_m8(scratch_text, scratch, fixed, changed):
    """A changed net's wire is routed on M8."""
    name = routed_wired_changed(scratch, changed)
    return name, edit_statement(scratch_text, scratch, "NETS", name, lambda statement: re.sub(
        r"NEW M[2-4] \(", "NEW M8 (", statement, count=1))


def changed_connection_lost(scratch_text, scratch, fixed, changed):
    """A changed net of the scratch DEF lost its last connection."""
    name = routed_wired_changed(scratch, changed)
    return name, edit_statement(scratch_text, scratch, "NETS", name, lambda statement: re.sub(
        r"( \( \S+ \S+ \))( \+ USE)", r"\2", statement, count=1))


def run(arguments):
    return subprocess.run([sys.executable, str(SCRIPT)] + arguments, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description="the splice and compare of fix wiring, on good and bad inputs")
    parser.add_argument("--release", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--fixed", required=True, help="the splice's own result on these inputs")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    common = ["--changed", arguments.changed, "--tech-lef", arguments.tech_lef, "--config", arguments.config]

    try:
        changed = set(def_wiring.read_changed(arguments.changed))
        release_digest = hashlib.sha256(Path(arguments.release).read_bytes()).hexdigest()
        fixed = def_wiring.Layout(arguments.fixed)
        scratch = def_wiring.Layout(arguments.scratch)
        fixed_text = Path(arguments.fixed).read_text()
        scratch_text = Path(arguments.scratch).read_text()
        cases = [("good splice", "splice", None, None), ("good compare", "compare", None, None),
                 ("release of another layout", "compare", None, "sha256")]
        for label, mutate in (("unchanged net's wire moved", wire_moved), ("clock net's wire changed", clock_wire_changed),
                              ("component moved", component_moved), ("grid stripe moved", stripe_moved),
                              ("track pattern changed", track_changed)):
            name, text = mutate(fixed_text, fixed, changed)
            path = work / f"{mutate.__name__}.def"
            path.write_text(text)
            cases.append((label, "compare", path, name))
        for label, mutate in (("held net routed in the scratch DEF", held_net_routed),
                              ("changed net on M8", changed_on_m8),
                              ("changed net lost a connection", changed_connection_lost)):
            name, text = mutate(scratch_text, scratch, fixed, changed)
            path = work / f"{mutate.__name__}.def"
            path.write_text(text)
            cases.append((label, "splice", path, name))
    except (FaultError, def_wiring.LayoutError, OSError) as error:
        print(f"selftest: cannot make the inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    def attempt(case):
        label, command, path, name = case
        if command == "splice":
            out = work / ("splice_" + re.sub(r"\W+", "_", label) + ".def")
            result = run(["splice", "--patched", arguments.patched, "--scratch", str(path or arguments.scratch),
                          "--out", str(out)] + common)
        elif name == "sha256":
            result = run(["compare", "--release", arguments.release, "--fixed", arguments.fixed,
                          "--release-sha256", "0" * 12] + common)
        elif path is None:
            result = run(["compare", "--release", arguments.release, "--fixed", arguments.fixed,
                          "--release-sha256", release_digest[:12]] + common)
        else:
            result = run(["compare", "--release", arguments.release, "--fixed", str(path)] + common)
        message = (result.stdout + result.stderr).strip()
        if name is None:
            good = result.returncode == 0
            if good and command == "splice" and out.read_bytes() != Path(arguments.fixed).read_bytes():
                return False, label, "the splice gave another DEF than the one given as fixed"
            return good, label, message
        # a bad input must be found as a difference that names the edited object
        caught = result.returncode == 1 and name in message
        return caught, label, message

    with ThreadPoolExecutor(WORKERS) as pool:
        results = list(pool.map(attempt, cases))
    passed = 0
    for good, label, message in results:
        passed += good
        print(f"{'PASS' if good else 'FAIL'} {label}: {message.splitlines()[-1] if message else 'no output'}")
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())

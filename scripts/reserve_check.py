#!/usr/bin/env python3
"""The fix-site reserve stands before every repair and timing-driven placement of the flow's
stages and in no constraint, view, table or sign-off file."""
import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

STAGES = ["flow/place.tcl", "flow/cts.tcl", "flow/route.tcl", "flow/eco.tcl"]
# the hand-off constraints and every script that times against them
CLEAN = ["constraints/func.sdc", "constraints/shift.sdc", "flow/views.tcl", "flow/abstract.tcl", "flow/final.tcl",
         "scripts/fix_sites.tcl", "scripts/clock_report.tcl", "scripts/interface_timing.tcl",
         "scripts/signoff_reference.tcl", "signoff/okabena_dtx.toml"]
RESERVE_WORDS = re.compile(r"fix_site_reserve|reserve\.tcl|set_path_margin")
PIN_UNCERTAINTY = re.compile(r"set_clock_uncertainty\b.*\b(get_pins|get_cells|all_registers)\b")
TIMED_STEPS = re.compile(r"^\s*(repair_timing\b|global_placement\b.*-timing_driven)")


def stage_faults(path):
    faults = []
    lines = path.read_text().splitlines()
    if not any(re.search(r"source .*\breserve\.tcl\b", line) for line in lines):
        faults.append(f"{path}: does not source reserve.tcl")
    applied = False
    steps = 0
    for number, line in enumerate(lines, 1):
        code = line.split("#", 1)[0]
        if re.match(r"^\s*fix_site_reserve\s*$", code):
            if applied:
                faults.append(f"{path}:{number}: reserve applied twice")
            applied = True
        elif re.match(r"^\s*remove_fix_site_reserve\s*$", code):
            if not applied:
                faults.append(f"{path}:{number}: reserve removed where none is applied")
            applied = False
        elif TIMED_STEPS.match(code):
            steps += 1
            if not applied:
                faults.append(f"{path}:{number}: {code.strip()} runs without the reserve")
    if applied:
        faults.append(f"{path}: the reserve is still applied at the end, so the last reports carry it")
    if steps == 0:
        faults.append(f"{path}: no repair or timing-driven placement found")
    return faults


def clean_faults(path):
    faults = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if RESERVE_WORDS.search(line) or PIN_UNCERTAINTY.search(line):
            faults.append(f"{path}:{number}: carries the reserve: {line.strip()}")
    return faults


def static(root, handoff):
    faults = []
    for name in STAGES + CLEAN:
        if not (root / name).is_file():
            faults.append(f"{root / name} is missing")
    if faults:
        return faults
    for name in STAGES:
        faults += stage_faults(root / name)
    for name in CLEAN:
        faults += clean_faults(root / name)
    if handoff is not None:
        sdc_files = sorted(Path(handoff).glob("*.sdc"))
        if not sdc_files:
            faults.append(f"{handoff} holds no hand-off SDC")
        for path in sdc_files:
            faults += clean_faults(path)
    return faults


def report(faults, label):
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"reserve check ({label}): {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


# each copy of the tree carries one fault that the static check must find
MUTANTS = [
    ("pin uncertainty in func.sdc", "constraints/func.sdc", None,
     "set_clock_uncertainty -setup 65 [get_pins config_unit.mute_reg/CLK]\n"),
    ("reserve sourced by the views", "flow/views.tcl", None, "source [file join [file dirname [info script]] reserve.tcl]\n"),
    ("path margin in shift.sdc", "constraints/shift.sdc", None, "set_path_margin -setup 40 -to [get_cells config_unit.*]\n"),
    ("route repair without the reserve", "flow/route.tcl", (r"(?m)^fix_site_reserve\n", ""), None),
    ("eco left with the reserve on", "flow/eco.tcl", (r"(?m)^remove_fix_site_reserve\n(?![\s\S]*remove_fix_site_reserve)", ""),
     None),
    ("place without reserve.tcl", "flow/place.tcl", (r"(?m)^source .*reserve\.tcl.*\n", ""), None),
]


def selftest(root, work):
    work = Path(work)
    if work.exists():
        shutil.rmtree(work)
    failures = 0
    if static(root, None):
        print("reserve selftest: the tree itself fails the static check")
        failures += 1
    for label, name, substitution, appended in MUTANTS:
        copy = work / re.sub(r"\W+", "_", label)
        for part in STAGES + CLEAN:
            (copy / part).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(root / part, copy / part)
        text = (copy / name).read_text()
        if substitution is not None:
            changed = re.sub(substitution[0], substitution[1], text, count=1)
            if changed == text:
                print(f"reserve selftest: mutant '{label}' changed nothing in {name}")
                failures += 1
                continue
            text = changed
        if appended is not None:
            text += appended
        (copy / name).write_text(text)
        faults = static(copy, None)
        print(f"reserve selftest: mutant '{label}': {'caught, ' + faults[0] if faults else 'SURVIVED'}")
        failures += 0 if faults else 1
    print(f"reserve selftest: {'FAIL' if failures else 'PASS'}, {len(MUTANTS)} mutants")
    return 1 if failures else 0


# the session must fail on a database without one class and on a reserve that leaks past a gate
def session_selftest(root, command, work):
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    leaky = work / "leaky" / "flow" / "reserve.tcl"
    leaky.parent.mkdir(parents=True, exist_ok=True)
    scripts = work / "leaky" / "scripts"
    if scripts.is_symlink() or scripts.exists():
        scripts.unlink()
    scripts.symlink_to((root / "scripts").resolve())
    text = (root / "flow/reserve.tcl").read_text()
    changed = re.sub(r"(?m)^\s*set_clock_uncertainty -setup \$clock_ps \$gate_outputs\n", "", text)
    if changed == text:
        print("reserve selftest: the gate outputs' line is not in flow/reserve.tcl")
        return 1
    leaky.write_text(changed)
    cases = [("one class missing", ["RESERVE_DROP_CLASS=output selects"], "no register of class output selects"),
             ("reserve past the gates", [f"RESERVE_TCL={leaky}"], "reserve check: FAIL")]
    failures = 0
    for label, settings, expected in cases:
        folder = work / re.sub(r"\W+", "_", label)
        log = folder.with_suffix(".log")
        with log.open("w") as handle:
            status = subprocess.run(command + settings + [f"RESERVE_CHECK_DIR={folder}"], stdout=handle,
                                    stderr=subprocess.STDOUT).returncode
        text = log.read_text()
        caught = status != 0 and expected in text
        print(f"reserve selftest: {label}: {'caught' if caught else 'NOT CAUGHT'} (exit {status}, {log})")
        failures += 0 if caught else 1
    print(f"reserve session selftest: {'FAIL' if failures else 'PASS'}, {len(cases)} bad inputs")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("static", help="the reserve in the stages and nowhere else")
    check.add_argument("--handoff", help="folder of hand-off SDC files that must not carry it")
    mutants = commands.add_parser("selftest", help="the static check on copies with one fault each")
    mutants.add_argument("--work", required=True)
    sessions = commands.add_parser("session-selftest", help="the timing session on bad inputs")
    sessions.add_argument("--work", required=True)
    sessions.add_argument("session", nargs=argparse.REMAINDER, help="make command of the session, after --")
    args = parser.parse_args()
    root = Path(args.root)
    if args.command == "static":
        return report(static(root, args.handoff), "static")
    if args.command == "selftest":
        return selftest(root, args.work)
    command = [word for word in args.session if word != "--"]
    if not command:
        parser.error("session-selftest needs the session's command after --")
    return session_selftest(root, command, args.work)


if __name__ == "__main__":
    sys.exit(main())

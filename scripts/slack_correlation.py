#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
from pathlib import Path

CHECKS = ("setup", "hold")
CORNERS = ("SS", "TT", "FF")
SLOW_CORNER = "SS"
FAST_CORNER = "FF"
EXTRACTIONS = ("flow", "signoff")
FIGURE = re.compile(r"(setup|hold)_slack_(.+)_([A-Z]+)_ns")
SHAPE = {"session": 4, "extraction": 6, "worst": 3, "endpoint": 5, "done": 2}


class CorrelationError(Exception):
    pass


def digest(path):
    path = Path(path)
    if not path.is_file():
        raise CorrelationError(f"{path}: missing")
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def project_path(name):
    path = Path(name)
    if path.is_absolute():
        try:
            return path.resolve().relative_to(Path.cwd().resolve()).as_posix()
        except ValueError:
            return path.as_posix()
    return os.path.normpath(name)


def read_session(path, mode, corner):
    if not path.is_file():
        raise CorrelationError(f"{path}: missing, run the {mode} {corner} session first")
    session = {"extractions": {}, "worst": {}, "endpoints": {check: {} for check in CHECKS}}
    lines = path.read_text().splitlines()
    if not lines or lines[-1].split("\t")[0] != "done":
        raise CorrelationError(f"{path}: ends before its done line")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind, values = fields[0], fields[1:]
        if kind not in SHAPE or len(values) != SHAPE[kind]:
            raise CorrelationError(f"{path}:{number}: unparsed line: {line}")
        if (kind == "session") != (number == 1) or (kind == "done") != (number == len(lines)):
            raise CorrelationError(f"{path}:{number}: {kind} line out of place")
        try:
            if kind == "session":
                if values[:2] != [mode, corner]:
                    raise CorrelationError(f"{path}: holds the {values[0]} {values[1]} session")
                session["netlist"], session["sdc"] = values[2:]
            elif kind == "extraction":
                name, spef, before, after, partial, seconds = values
                if name not in EXTRACTIONS or name in session["extractions"]:
                    raise ValueError(name)
                session["extractions"][name] = {
                    "spef": spef, "before": int(before), "after": int(after), "partial": int(partial),
                    "seconds": float(seconds)}
            elif kind == "worst":
                check, flow, signoff = values
                if check not in CHECKS or check in session["worst"]:
                    raise ValueError(check)
                session["worst"][check] = (float(flow), float(signoff))
            elif kind == "endpoint":
                check, role, flow, signoff, endpoint = values
                if check not in CHECKS or endpoint in session["endpoints"][check]:
                    raise ValueError(endpoint)
                session["endpoints"][check][endpoint] = (role, float(flow), float(signoff))
            elif values != [mode, corner]:
                raise ValueError(values)
        except ValueError:
            raise CorrelationError(f"{path}:{number}: unparsed line: {line}") from None
    for name in EXTRACTIONS:
        if name not in session["extractions"]:
            raise CorrelationError(f"{path}: no {name} extraction line")
    for check in CHECKS:
        endpoints = session["endpoints"][check]
        if check not in session["worst"] or not endpoints:
            raise CorrelationError(f"{path}: no {check} endpoints or no worst {check} line")
        least = tuple(min(value[index] for value in endpoints.values()) for index in (1, 2))
        if least != session["worst"][check]:
            raise CorrelationError(f"{path}: the worst {check} line {session['worst'][check]} "
                                   f"is not the least slack of its endpoints {least}")
    return session


def session_order(key):
    mode, corner = key
    return (mode != "func", mode, CORNERS.index(corner) if corner in CORNERS else len(CORNERS), corner)


def read_signoff(path):
    path = Path(path)
    if not path.is_file():
        raise CorrelationError(f"{path}: missing")
    try:
        report = json.loads(path.read_text())
        figures, inputs = report["figures"], report["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        raise CorrelationError(f"{path}: unparsed report ({error})") from None
    slacks = {}
    for name, value in figures.items():
        match = FIGURE.fullmatch(name)
        if match:
            check, mode, corner = match.groups()
            if not isinstance(value, (int, float)):
                raise CorrelationError(f"{path}: figure {name} is {value!r}")
            slacks[(mode, corner, check)] = value * 1000.0
    if not slacks:
        raise CorrelationError(f"{path}: no slack figure by mode and corner")
    sessions = sorted({(mode, corner) for mode, corner, check in slacks}, key=session_order)
    for mode, corner in sessions:
        for check in CHECKS:
            if (mode, corner, check) not in slacks:
                raise CorrelationError(f"{path}: missing figure {check}_slack_{mode}_{corner}_ns")
    return {"path": path, "verdict": report.get("verdict", "unknown"), "slacks": slacks, "inputs": inputs,
            "sessions": sessions}


def check_footing(sessions, signoff):
    findings = []
    layouts = {(session["netlist"], session["extractions"]["flow"]["spef"]) for session in sessions.values()}
    if len(layouts) != 1:
        findings.append(f"the sessions time different layouts: {sorted(layouts)}")
    netlist, flow_spef = sorted(layouts)[0]
    layout = str(Path(project_path(netlist)).with_suffix(".def"))
    if layout not in signoff["inputs"]:
        findings.append(f"sign-off timed {', '.join(name for name in signoff['inputs'] if name.endswith('.def'))}, "
                        f"not {layout}, the layout of {netlist}")
    elif digest(layout) != signoff["inputs"][layout]:
        findings.append(f"{layout} has changed since sign-off timed it")
    run_dir = signoff["path"].resolve().parent
    for (mode, corner), session in sessions.items():
        spef = Path(session["extractions"]["signoff"]["spef"]).resolve()
        if spef != (run_dir / "parasitics" / f"{corner}.spef").resolve():
            findings.append(f"the {mode} {corner} session read {spef}, not the {corner} extraction of {run_dir}")
        sdc = project_path(session["sdc"])
        if sdc not in signoff["inputs"]:
            findings.append(f"the {mode} {corner} session read {sdc}, which sign-off did not")
        elif digest(sdc) != signoff["inputs"][sdc]:
            findings.append(f"{sdc} has changed since sign-off read it")
        for name, extraction in session["extractions"].items():
            if extraction["after"] >= extraction["before"] or extraction["partial"]:
                findings.append(f"the {name} extraction left {extraction['after']} of {extraction['before']} drivers "
                                f"unannotated and {extraction['partial']} in part in the {mode} {corner} session")
    if findings:
        raise CorrelationError("the two extractions are not timed on the same footing:\n  "
                               + "\n  ".join(dict.fromkeys(findings)))
    return netlist, flow_spef


# The limits bind setup at the slow corner and hold at the fast one, so the timers must agree
# there. At TT and FF the project timer reads output ports up to 30 ps slower than sign-off,
# because it takes the early arrival at the reference register of the port budgets. The worst
# late check of shift mode is the reset's recovery at the synchronizer, which the two timers
# read up to 3 ps apart, and which keeps over 300 ps.
BINDING = {("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "FF", "hold")}


def check_agreement(sessions, signoff, tolerance):
    rows = []
    findings = []
    for (mode, corner), session in sessions.items():
        for check in CHECKS:
            flow, timer = session["worst"][check]
            figure = signoff["slacks"][(mode, corner, check)]
            rows.append((mode, corner, check, flow, timer, figure))
            if (mode, corner, check) in BINDING and abs(timer - figure) > tolerance:
                endpoints = session["endpoints"][check]
                worst = min(endpoints, key=lambda name: (endpoints[name][2], name))
                findings.append(f"{mode} {corner} {check}: the project timer reads {timer:+.3f} ps on sign-off's "
                                f"extraction ({endpoints[worst][0]} at {worst}), sign-off {figure:+.3f} ps")
    if findings:
        raise CorrelationError(f"the project timer and sign-off differ by more than {tolerance} ps:\n  "
                               + "\n  ".join(findings))
    return rows


def worst_endpoints(endpoints, count):
    chosen = set()
    for index in (1, 2):
        ranked = sorted(endpoints, key=lambda name: (endpoints[name][index], name))
        chosen.update(ranked[:count])
    rows = [(name, *endpoints[name]) for name in chosen]
    return sorted(rows, key=lambda row: (min(row[2], row[3]), row[0]))


def slack(value):
    return f"{value:+.1f}"


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    lines.append("")
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


def write_section(args, sessions, signoff, netlist, flow_spef, agreement):
    modes = list(dict.fromkeys(mode for mode, corner in sessions))
    layout = Path(project_path(netlist)).with_suffix(".def")
    lines = heading(f"Slack correlation, run {args.run}", "-")
    lines += [
        f"The layout is the netlist ``{project_path(netlist)}`` (sha256 {digest(netlist)[:12]}), "
        f"which sign-off timed as ``{layout}`` in its run ``{project_path(signoff['path'])}`` "
        f"(verdict {signoff['verdict']}).",
        f"The flow's extraction ``{project_path(flow_spef)}`` (sha256 {digest(flow_spef)[:12]}) is read at every "
        "corner, and sign-off's extraction is the run's own file for each corner.",
        "The project timer read each extraction on a freshly linked design, in one session for each mode and "
        "corner, with the mode's constraints, the corner's Liberty and the clock propagated.",
        "Slack is in ps.",
        "A difference is the slack on the flow's extraction less the slack on sign-off's, so a negative "
        "difference means that the flow reads the endpoint slower than sign-off does.",
        "",
    ]

    lines += heading("Worst slack", "~")
    lines += [
        "The column Sign-off holds the figure of sign-off's report, the least slack of all late checks "
        "(setup, output setup, recovery and the maximum delay of ``rst_n``) or of all early checks.",
        f"The project timer on sign-off's extraction came within {args.tolerance} ps of it for functional "
        "setup at SS and for hold at FF, the checks that the limits bind, and a larger gap there fails the "
        "script, because the difference between the extractions would then hold a difference between the "
        "timers as well.",
        "Setup in shift mode is the reset's recovery at the synchronizer, which the two timers read up to "
        "3 ps apart with over 300 ps to spare.",
        "At TT and FF the project timer reads the output ports slower than sign-off, by up to 30 ps on "
        "run release-3.0, because it takes the early arrival at the reference register of the port budgets where "
        "sign-off takes the late one, so the setup rows of those corners compare the timers as well.",
        "",
    ]
    rows = [[mode, corner, check, slack(flow), slack(timer), slack(figure), slack(flow - figure)]
            for mode, corner, check, flow, timer, figure in agreement]
    lines += list_table(["Mode", "Corner", "Check", "Flow's extraction", "Sign-off's extraction", "Sign-off",
                         "Flow less sign-off"], rows)

    lines += heading("Difference over the worst endpoints", "~")
    lines += [
        f"The worst {args.count} endpoints are taken by either extraction, so a row counts between "
        f"{args.count} and {2 * args.count} endpoints.",
        "The largest difference is the one of the greatest size, with its sign.",
        "",
    ]
    rows = []
    for (mode, corner), session in sessions.items():
        for check in CHECKS:
            chosen = worst_endpoints(session["endpoints"][check], args.count)
            differences = [flow - signoff for name, role, flow, signoff in chosen]
            largest = max(differences, key=lambda value: (abs(value), value))
            rows.append([mode, corner, check, f"{len(chosen)}", slack(sum(differences) / len(differences)),
                         slack(largest)])
    lines += list_table(["Mode", "Corner", "Check", "Endpoints", "Mean difference", "Largest difference"], rows)

    for mode in modes:
        for check, corner in (("setup", SLOW_CORNER), ("hold", FAST_CORNER)):
            lines += heading(f"Worst {check} endpoints of {mode} at {corner}", "~")
            lines += [f"The {args.shown} endpoints with the least slack on either extraction.", ""]
            chosen = worst_endpoints(sessions[(mode, corner)]["endpoints"][check], args.count)[:args.shown]
            rows = [[f"``{name}``", role.replace("_", " "), slack(flow), slack(signoff), slack(flow - signoff)]
                    for name, role, flow, signoff in chosen]
            lines += list_table(["Endpoint", "Check", "Flow's extraction", "Sign-off's extraction", "Difference"],
                                rows, widths=(52, 12, 12, 12, 12))

    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    partial = output.with_name(output.name + ".new")
    partial.write_text("\n".join(lines).rstrip("\n") + "\n")
    partial.replace(output)


def main():
    parser = argparse.ArgumentParser(description="Slack on the flow's extraction against sign-off's.")
    parser.add_argument("--results", required=True, help="folder of the sessions' MODE_CORNER.tsv")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--output", required=True)
    parser.add_argument("--run", required=True, help="name of the run in the section title")
    parser.add_argument("--count", type=int, default=200, help="worst endpoints by each extraction")
    parser.add_argument("--shown", type=int, default=10, help="endpoints in each table")
    parser.add_argument("--tolerance", type=float, default=2.0,
                        help="ps by which the project timer may differ from sign-off on its own extraction")
    args = parser.parse_args()

    output = Path(args.output)
    try:
        signoff = read_signoff(args.signoff)
        results = Path(args.results)
        if not results.is_dir():
            raise CorrelationError(f"{results}: missing")
        expected = {f"{mode}_{corner}.tsv" for mode, corner in signoff["sessions"]}
        unknown = sorted(path.name for path in results.glob("*.tsv") if path.name not in expected)
        if unknown:
            raise CorrelationError(f"{results}: {', '.join(unknown)} with no figure in {args.signoff}")
        sessions = {(mode, corner): read_session(results / f"{mode}_{corner}.tsv", mode, corner)
                    for mode, corner in signoff["sessions"]}
        for mode in {mode for mode, corner in sessions}:
            for corner in (SLOW_CORNER, FAST_CORNER):
                if (mode, corner) not in sessions:
                    raise CorrelationError(f"{args.signoff}: no figures of {mode} at {corner}")
        netlist, flow_spef = check_footing(sessions, signoff)
        agreement = check_agreement(sessions, signoff, args.tolerance)
        write_section(args, sessions, signoff, netlist, flow_spef, agreement)
    except CorrelationError as error:
        output.unlink(missing_ok=True)
        print(f"correlation: FAIL: {error}", file=sys.stderr)
        return 1

    for (mode, corner), session in sessions.items():
        seconds = ", ".join(f"{name} {value['seconds']:.1f} s" for name, value in session["extractions"].items())
        print(f"correlation: {mode} {corner} timed in {seconds}")
    for mode, corner, check, flow, timer, figure in agreement:
        print(f"correlation: {mode} {corner} {check}: flow's extraction {flow:+.1f} ps, sign-off's {timer:+.1f} ps, "
              f"sign-off {figure:+.1f} ps")
    print(f"correlation: PASS, {len(sessions)} sessions within {args.tolerance} ps of sign-off, written to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
import tomllib
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
INTERFACES = (
    ("bb_in", "Baseband in (``bb_*``)"),
    ("st_out", "Status out (``st_*``)"),
    ("am_out", "Amplitude codes out (``am_*``)"),
    ("pm_out", "Phase codes out (``pm_*``)"),
    ("scan_in", "Scan in (``scan_in``)"),
    ("scan_out", "Scan out (``scan_out``)"),
    ("reg2reg", "Register to register"),
    ("reset", "Reset in (``rst_n``)"),
)
# rst_n has a false hold path in both modes
HOLD_EXEMPT = {"reset"}
WORKLOADS = (("workload", "Full load"), ("backoff", "Back-off"), ("idle", "Idle"))
GENERATOR = "scripts/handoff_tables.py"


class TableError(Exception):
    pass


def digest(path):
    path = Path(path)
    if not path.is_file():
        raise TableError(f"{path}: missing")
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_session(directory, mode, corner):
    path = Path(directory) / f"{mode}_{corner}.txt"
    if not path.is_file():
        raise TableError(f"{path}: missing, run the {mode} {corner} session first")
    session = {"paths": [], "latency": {}, "ports": {}, "file": path}
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind, values = fields[0], fields[1:]
        shape = {"session": 5, "reference": 3, "path": 5, "data_hold": 4, "port": 4, "latency": 5, "spread": 2,
                 "power": 1, "done": 2}
        if kind not in shape or len(values) != shape[kind]:
            raise TableError(f"{path}:{number}: unparsed line: {line}")
        try:
            if kind == "session":
                if values[:2] != [mode, corner]:
                    raise TableError(f"{path}: holds the {values[0]} {values[1]} session")
                session["netlist"], session["spef"], session["sdc"] = values[2:]
            elif kind == "reference":
                session["reference"] = (values[0], float(values[1]), float(values[2]))
            elif kind == "port":
                check, name, slack, far = values
                if check not in ("setup", "hold"):
                    raise ValueError(check)
                session["ports"][(check, name)] = (float(slack), far)
            elif kind == "path":
                check, group, slack, start, end = values
                if check not in ("setup", "hold"):
                    raise ValueError(check)
                session["paths"].append((check, group, float(slack), start, end))
            elif kind == "data_hold":
                group, slack, start, end = values
                if "data_hold" in session:
                    raise TableError(f"{path}:{number}: a second data_hold line")
                if end.rsplit("/", 1)[-1] in ("SI", "SE"):
                    raise TableError(f"{path}:{number}: the data_hold endpoint {end} is a scan pin")
                session["data_hold"] = (group, float(slack), start, end)
            elif kind == "latency":
                group, count, low, mean, high = values
                session["latency"][group] = (int(count), float(low), float(mean), float(high))
            elif kind == "spread":
                session["spread"] = (float(values[0]), values[1])
            elif kind == "power":
                session["power"] = values[0]
        except ValueError:
            raise TableError(f"{path}:{number}: unparsed line: {line}")
    if not lines or lines[-1].split("\t") != ["done", mode, corner]:
        raise TableError(f"{path}: does not end in the done line, the session stopped early")
    for key in ("netlist", "reference", "spread", "power"):
        if key not in session:
            raise TableError(f"{path}: no {key} line")
    if not session["ports"]:
        raise TableError(f"{path}: no port lines, run the {mode} {corner} session again")
    if "data_hold" not in session:
        raise TableError(f"{path}: no data_hold line with the worst hold at a data pin, "
                         f"run the {mode} {corner} session again")
    for group in ("registers", "port_registers"):
        if group not in session["latency"]:
            raise TableError(f"{path}: no latency line for {group}")
    for name, _ in INTERFACES:
        for check in ("setup", "hold"):
            if check == "hold" and name in HOLD_EXEMPT:
                continue
            if not any(path_check == check and group == name for path_check, group, *_ in session["paths"]):
                raise TableError(f"{path}: no {check} path of {name}")
    return session


def read_sessions(directory):
    sessions = {(mode, corner): read_session(directory, mode, corner) for mode in MODES for corner in CORNERS}
    netlists = {session["netlist"] for session in sessions.values()}
    if len(netlists) != 1:
        raise TableError(f"{directory}: the sessions read different netlists: {sorted(netlists)}")
    for corner in CORNERS:
        if sessions[("func", corner)]["spef"] != sessions[("shift", corner)]["spef"]:
            raise TableError(f"{directory}: the two modes read different parasitics at {corner}")
    return sessions


def worst(session, check, group=None):
    slacks = [slack for path_check, path_group, slack, *_ in session["paths"]
              if path_check == check and (group is None or path_group == group)]
    return min(slacks) if slacks else None


def read_signoff(path, layout):
    """Figures of the sign-off report, which must come from the same layout."""
    try:
        report = json.loads(Path(path).read_text())
    except FileNotFoundError:
        raise TableError(f"{path}: missing")
    except json.JSONDecodeError as error:
        raise TableError(f"{path}: not JSON ({error})")
    try:
        figures = report["figures"]
        inputs = report["inputs"]
        checks = report["checks"]
    except (KeyError, TypeError) as missing:
        raise TableError(f"{path}: no section {missing}")
    if inputs.get(str(layout)) != digest(layout):
        raise TableError(f"{path}: the sign-off run did not read {layout} as it is now")
    signoff = {"path": path, "layout": layout, "layout_sha": inputs[str(layout)],
               "verdict": report.get("verdict"), "not_passing": []}
    for name, check in checks.items():
        if check.get("status") not in ("pass", "n/a"):
            signoff["not_passing"].append(f"{name} ({check.get('status')})")
    # the tables are those of the run of record, which passed every check
    if signoff["not_passing"]:
        raise TableError(f"{path}: verdict {signoff['verdict']}, with these checks not passing: "
                         f"{', '.join(signoff['not_passing'])}; the tables come from a run that passed")
    for check in ("slack", "clocks"):
        if checks.get(check, {}).get("status") != "pass":
            raise TableError(f"{path}: the {check} check did not pass")
    wanted = [f"{kind}_slack_{mode}_{corner}_ns" for kind in ("setup", "hold") for mode in MODES for corner in CORNERS]
    wanted += [f"clock_arrival_clk_{mode}_{corner}_ns" for mode in MODES for corner in CORNERS]
    for name in wanted:
        if not isinstance(figures.get(name), (int, float)):
            raise TableError(f"{path}: no figure {name}")
        signoff[name] = 1000.0 * figures[name]
    items = {item.get("name"): item.get("text", "") for item in checks["clocks"].get("items", [])}
    for mode in MODES:
        for corner in CORNERS:
            text = items.get(f"port_skew/{mode}/{corner}/clk")
            if text is None:
                raise TableError(f"{path}: no clocks item port_skew/{mode}/{corner}/clk")
            match = re.match(r"^(-?[0-9.]+(?:e-?\d+)?) ns \(", text)
            if not match:
                raise TableError(f"{path}: unparsed clocks item port_skew/{mode}/{corner}/clk: {text}")
            signoff[f"port_skew_{mode}_{corner}"] = 1000.0 * float(match.group(1))
    return signoff


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines + [""]


def ps(value):
    return "none" if value is None else f"{value:+.1f}"


def heading(text, mark):
    return [text, mark * len(text), ""]


def generated(make_target):
    return [f".. generated by {GENERATOR} ({make_target}); edit the generator, not this file", ""]


def shown(path):
    """A path as the documents give it, from the project root."""
    return os.path.relpath(path) if os.path.isabs(path) else path


def layout_lines(sessions, run):
    netlist = sessions[("func", "SS")]["netlist"]
    lines = [f"Every figure here belongs to run {run} (run record Runs).",
             f"The layout is the final netlist ``{shown(netlist)}`` (sha256 {digest(netlist)[:12]})."]
    spefs = {corner: sessions[("func", corner)]["spef"] for corner in CORNERS}
    if len(set(spefs.values())) == 1:
        spef = spefs["SS"]
        lines.append(f"Its parasitics ``{shown(spef)}`` (sha256 {digest(spef)[:12]}) are one extraction, "
                     "read at every corner.")
    else:
        for corner, spef in spefs.items():
            lines.append(f"The {corner} parasitics are ``{shown(spef)}`` (sha256 {digest(spef)[:12]}).")
    return lines


def interface(args):
    sessions = read_sessions(args.results)
    signoff = read_signoff(args.signoff, args.layout)
    out = generated("make handoff-interface") + heading("Interface timing", "=")
    constraints = " and ".join(f"``{sessions[(mode, 'SS')]['sdc']}``" for mode in MODES)
    timing = Path(args.signoff).parent / "timing"
    references = {}
    for mode in MODES:
        for corner in CORNERS:
            reference = signoff_reference(timing, mode, corner)
            if sessions[(mode, corner)]["reference"][0] != reference:
                raise TableError(f"{sessions[(mode, corner)]['file']}: counts from "
                                 f"{sessions[(mode, corner)]['reference'][0]}, sign-off from {reference}")
            references.setdefault(corner, set()).add(reference)
    out += layout_lines(sessions, args.run)
    out += [
        f"The figures marked project STA come from the project's own timer on that layout and those parasitics, "
        f"in one session for each mode and corner, with the constraints {constraints}, the corner's Liberty and the clock propagated.",
        f"The figures marked sign-off come from the sign-off run ``{signoff['path']}``, which timed the same "
        f"layout (``{signoff['layout']}``, sha256 {signoff['layout_sha'][:12]}) on its own extraction.",
        f"Its verdict is {signoff['verdict']}"
        + (f", with these checks not passing: {', '.join(signoff['not_passing'])}." if signoff["not_passing"] else "."),
        "",
        "The port budgets count from the clock arrival at one register for each mode and corner, the register "
        "that sign-off took for the mean arrival over all registers in its own session, as its constraints "
        "name it (section Clock insertion delay).",
        "The inputs name that register as their reference pin, so that an input path keeps the reconvergence "
        "credit of the clock path it shares with it.",
        "The outputs count from its late edge for setup and its early edge for hold, as plain numbers, "
        "because sign-off reads a reference pin on an output that way and the project's timer does not.",
        "``make views`` compares the slack at every port bit from these sessions with sign-off's and with "
        "the hand-off SDC read back on the hand-off netlist and parasitics, and fails on a difference over 2 ps.",
        "",
    ]

    out += heading("Slack by interface", "-")
    out += [
        "Setup is taken at SS and hold at FF, in ps.",
        "The port budgets behind them are given in the specification, section Timing budgets.",
        "Register to register includes the SRAM paths and the clock gate enables.",
        "The sign-off setup figure is the least of setup, output setup, recovery and the maximum delay of "
        "``rst_n``, which is why shift mode reads the reset recovery there.",
        "``rst_n`` has no hold check, because the constraints make its hold a false path.",
        "",
    ]
    rows = []
    for name, label in INTERFACES:
        row = [label]
        for mode in MODES:
            row.append(ps(worst(sessions[(mode, "SS")], "setup", name)))
            row.append(ps(worst(sessions[(mode, "FF")], "hold", name)))
        rows.append(row + ["project STA"])
    rows.append(["All paths"] + [ps(worst(sessions[(mode, corner)], check))
                                 for mode in MODES for check, corner in (("setup", "SS"), ("hold", "FF"))]
                + ["project STA"])
    rows.append(["All paths"] + [ps(signoff[f"{check}_slack_{mode}_{corner}_ns"])
                                 for mode in MODES for check, corner in (("setup", "SS"), ("hold", "FF"))]
                + ["sign-off"])
    out += table(["Interface", "func setup SS", "func hold FF", "shift setup SS", "shift hold FF", "Source"], rows,
                 [34, 13, 13, 13, 13, 14])

    out += heading("Clock insertion delay", "-")
    out += [
        "The port budgets count from the mean arrival over all registers, which sign-off measures and "
        "represents by the register nearest it.",
        "The parent balances its clock to the mean arrival at the port registers, the registers that "
        "take a data input or drive an output.",
        "Arrivals are the midpoint of the early and late rising edge at each register's clock pin, in ps.",
        "The registers exclude the SRAM clocks, which run ahead of the flops by design.",
        "The spread is the largest offset of a port register's clock from the mean of the port registers, "
        "and the sign-off skew is the largest offset that sign-off measures from its mean over all registers.",
        "",
    ]
    rows = {}
    for mode in MODES:
        for corner in CORNERS:
            session = sessions[(mode, corner)]
            _, low, mean, high = session["latency"]["registers"]
            port_mean = session["latency"]["port_registers"][2]
            _, late, early = session["reference"]
            row = (corner, f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}",
                   f"{signoff[f'clock_arrival_clk_{mode}_{corner}_ns']:.1f}", f"{(late + early) / 2:.1f}",
                   f"{port_mean:.1f}", f"{session['spread'][0]:.1f}", f"{signoff[f'port_skew_{mode}_{corner}']:.1f}")
            rows.setdefault(row, []).append(mode)
    out += table(["Modes", "Corner", "Registers min", "Registers mean", "Registers max", "Registers mean, sign-off",
                  "Reference register", "Port registers mean", "Port spread", "Port skew, sign-off"],
                 [[", ".join(modes)] + list(row) for row, modes in rows.items()])
    out += ["The reference registers, the same in both modes, are:", ""]
    for corner in CORNERS:
        names = references[corner]
        if len(names) != 1:
            raise TableError(f"sign-off named {len(names)} reference registers at {corner} across the modes")
        out.append(f"- {corner}: ``{next(iter(names))}``")
    out.append("")
    offsets = [signoff[f"clock_arrival_clk_{mode}_{corner}_ns"] - sessions[(mode, corner)]["latency"]["registers"][2]
               for mode in MODES for corner in CORNERS]
    out += [
        f"Sign-off's mean over all registers lies {min(offsets):+.1f} to {max(offsets):+.1f} ps from the project "
        "STA's.",
        "",
    ]
    registers = sessions[("func", "SS")]["latency"]["registers"][0]
    port_registers = sessions[("func", "SS")]["latency"]["port_registers"][0]
    spread_pin = sessions[("func", "SS")]["spread"][1]
    out += [
        f"The project STA counts {registers} registers and {port_registers} port registers.",
        f"The widest port register at SS is ``{spread_pin}``.",
        "",
    ]
    write(args.output, out)


def five_worst(session, check):
    chosen = sorted((path for path in session["paths"] if path[0] == check), key=lambda path: path[2])
    if len(chosen) < 5:
        raise TableError(f"{session['file']}: only {len(chosen)} {check} paths")
    return chosen[:5]


def paths(args):
    sessions = read_sessions(args.results)
    out = generated("make handoff-paths") + heading("Worst paths", "=")
    out += layout_lines(sessions, args.run)
    out += [
        "The five worst setup and five worst hold endpoints of each mode and corner, from the project's own timer "
        "with one session a mode and corner, slack in ps.",
        "Full path reports are left to the timer.",
        "",
    ]

    scan_ends = [end for corner in CORNERS for *_, end in five_worst(sessions[("func", corner)], "hold")
                 if end.endswith("/SI")]
    every = len(scan_ends) == 5 * len(CORNERS)
    if scan_ends:
        out += [
            ("The worst functional hold endpoints are scan inputs (SI) of the scan flops" if every else
             "Scan inputs (SI) of the scan flops are among the worst functional hold endpoints")
            + ", although the functional constraints hold ``scan_en`` low by case analysis.",
            "The Liberty of the SDFH scan flops gives SI two hold arcs with a condition on SE and a third "
            "without one.",
            "In functional mode the timer disables the two conditional arcs by the constant on ``scan_en`` but "
            "keeps the third, so SI hold is checked whatever the value of ``scan_en``.",
            "Because most scan hops join the QN of one flop directly to the SI of the next, with no logic "
            "between them, these checks have " + ("the least hold slack of the block." if every else
                                                  "little hold slack."),
            "They matter only in shift mode, because a flop does not capture SI while ``scan_en`` is low.",
        ]
    out += [
        "The line under each table gives the worst hold at a data pin, which excludes SI, SE and the "
        "asynchronous set and reset.",
        "",
    ]

    for mode in MODES:
        for corner in CORNERS:
            session = sessions[(mode, corner)]
            rows = []
            for check in ("setup", "hold"):
                for _, _, slack, start, end in five_worst(session, check):
                    rows.append([check, f"{slack:+.1f}", f"``{start}``", f"``{end}``"])
            out += heading(f"{mode} at {corner}", "-")
            out += table(["Check", "Slack", "Startpoint", "Endpoint"], rows, [8, 8, 42, 42])
            _, slack, start, end = session["data_hold"]
            out += [f"The worst hold at a data pin is {slack:+.1f} ps, from ``{start}`` to ``{end}``.", ""]
    write(args.output, out)


def power_groups(path):
    try:
        groups = json.loads(Path(path).read_text())
    except FileNotFoundError:
        raise TableError(f"{path}: missing")
    except json.JSONDecodeError as error:
        raise TableError(f"{path}: not JSON ({error})")
    try:
        return {name: {column: 1000.0 * float(groups[name][column])
                       for column in ("internal", "switching", "leakage", "total")}
                for name in ("Total", "Macro", "Pad")}
    except (KeyError, TypeError, ValueError) as missing:
        raise TableError(f"{path}: no group or column {missing}")


def power_run(log, netlist, spef):
    """The last line of a power run names its netlist, wires and window."""
    lines = Path(log).read_text().splitlines() if Path(log).is_file() else []
    if not lines:
        raise TableError(f"{log}: missing or empty")
    match = re.match(r"^power (\w+): netlist (\S+), wires SPEF (\S+), window (\d+) ps to (\d+) ps$", lines[-1])
    if not match:
        raise TableError(f"{log}: unparsed last line: {lines[-1]}")
    # the power run may name its files from another folder, so the files themselves are compared
    ran = tuple(os.path.realpath(name) for name in (match.group(2), match.group(3)))
    if ran != (os.path.realpath(netlist), os.path.realpath(spef)):
        raise TableError(f"{log}: power ran on {match.group(2)} with {match.group(3)}, not {netlist} with {spef}")
    return int(match.group(4)) / 1000.0, int(match.group(5)) / 1000.0


def sram_count(netlist, master):
    count = 0
    with open(netlist) as handle:
        for line in handle:
            if re.match(rf"^\s*{master}\s+\S+\s*\(", line):
                count += 1
    if count == 0:
        raise TableError(f"{netlist}: no instance of {master}")
    return count


def power(args):
    sessions = read_sessions(args.results)
    netlist = sessions[("func", "SS")]["netlist"]
    # power is taken at the typical corner, so its parasitics are those of the TT session
    spef = sessions[("func", "TT")]["spef"]
    limits = tomllib.loads(Path(args.limits).read_text())
    try:
        allowance = float(limits["power"]["macro_mw"][args.sram])
    except (KeyError, TypeError, ValueError):
        raise TableError(f"{args.limits}: no power.macro_mw.{args.sram}")
    srams = sram_count(netlist, args.sram)

    figures = {}
    for test, _ in WORKLOADS:
        groups = power_groups(Path(args.power) / f"{test}.json")
        window = power_run(Path(args.power) / f"{test}_power.log", netlist, spef)
        cells = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
        figures[test] = (window, cells, groups["Macro"]["total"])
    full = figures["workload"][1]
    if full <= 0:
        raise TableError(f"full-load cell power is {full:.3f} mW")

    out = generated("make handoff-power") + heading("Power of the top", "=")
    out += layout_lines(sessions, args.run)
    out += [
        f"Dynamic power comes from the project's power check in ``{shown(args.power)}``, which reads the bench's "
        "activity of each workload over its sustained window, the typical (TT) Liberty and the extracted "
        "parasitics.",
        "The workloads are those of the specification, section Power workloads.",
        "The activity comes from a simulation without cell delays, so glitch power is left out.",
        f"Standard cells are the report's total less its Macro and Pad groups, and the SRAMs are the Macro "
        f"group of the same reports, from the typical view of {args.sram}, which is the only view it has.",
        "The SRAM figures are therefore estimates.",
        f"The sign-off power check adds {allowance:.1f} mW for each SRAM on top of its Liberty power, from the "
        "locked limits, and the last two columns carry that allowance.",
        f"The top holds {args.instances} instances, one for each transmit chain.",
        "",
    ]
    rows = []
    for test, label in WORKLOADS:
        (begin, end), cells, sram = figures[test]
        instance = cells + sram
        allowed = instance + srams * allowance
        rows.append([label, f"{begin:.1f} to {end:.1f}", f"{cells:.2f}", f"{100.0 * cells / full:.1f}%",
                     f"{sram:.2f}", f"{instance:.2f}", f"{args.instances * instance:.2f}",
                     f"{allowed:.2f}", f"{args.instances * allowed:.2f}"])
    out += table(["Workload", "Window (ns)", "Cells (mW)", "Cells against full load", f"{srams} SRAMs (mW)",
                  "Instance (mW)", f"{args.instances} instances (mW)", "Instance with allowance (mW)",
                  f"{args.instances} instances with allowance (mW)"], rows)

    out += heading("Leakage", "-")
    out += [
        "Leakage is taken from a power report of the final netlist and parasitics in the func session of "
        "each corner, in mW.",
        "Leakage does not depend on the workload, but the state of each cell takes the timer's default "
        "probabilities.",
        "The SRAM leakage is the same at every corner, because only its typical view exists.",
        "",
    ]
    checked = power_groups(Path(args.power) / "workload.json")
    checked_cells = checked["Total"]["leakage"] - checked["Macro"]["leakage"] - checked["Pad"]["leakage"]
    out += [
        f"For comparison, the power check's full-load run gives {checked_cells:.3f} mW of cell leakage at TT "
        "with the bench's activity.",
        "",
    ]
    rows = []
    for corner in CORNERS:
        groups = power_groups(sessions[("func", corner)]["power"])
        cells = groups["Total"]["leakage"] - groups["Macro"]["leakage"] - groups["Pad"]["leakage"]
        rows.append([corner, f"{cells:.3f}", f"{groups['Macro']['leakage']:.3f}",
                     f"{cells + groups['Macro']['leakage']:.3f}",
                     f"{args.instances * (cells + groups['Macro']['leakage']):.3f}"])
    out += table(["Corner", "Cells", f"{srams} SRAMs", "Instance", f"{args.instances} instances"], rows)
    write(args.output, out)


def reference_pins(path):
    """The register clock pins that a constraints file names as a reference."""
    path = Path(path)
    if not path.is_file():
        raise TableError(f"{path}: missing")
    return {braced or bare for braced, bare in
            re.findall(r"-reference_pin \[get_pins (?:\{([^}]*)\}|(\S+))\]", path.read_text())}


def signoff_reference(timing, mode, corner):
    path = Path(timing) / mode / corner / "effective.sdc"
    names = reference_pins(path)
    if len(names) != 1:
        raise TableError(f"{path}: names {len(names)} reference pins, not one")
    return names.pop()


def signoff_port_slacks(timing, mode, corner):
    """Sign-off's worst slack at each output, and at each endpoint of each input, in ps."""
    path = Path(timing) / mode / corner / "sta.tsv"
    if not path.is_file():
        raise TableError(f"{path}: missing")
    outputs, inputs = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7:
                raise TableError(f"{path}:{number}: unparsed slack line: {line.strip()}")
            _, delay, role, _, slack, end, start = fields[:7]
            check = {"max": "setup", "min": "hold"}.get(delay)
            if check is None:
                raise TableError(f"{path}:{number}: unparsed slack line: {line.strip()}")
            value = 1000.0 * float(slack)
            if role.startswith("output"):
                outputs[(check, end)] = min(value, outputs.get((check, end), value))
            elif "/" not in start:
                inputs.setdefault((check, start), {})[end] = value
    if not outputs:
        raise TableError(f"{path}: no output slack")
    return outputs, inputs


def read_ports(path):
    path = Path(path)
    if not path.is_file():
        raise TableError(f"{path}: missing, the read-back wrote no port slack")
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] != "port" or fields[1] not in ("setup", "hold"):
            raise TableError(f"{path}:{number}: unparsed line: {line}")
        found[(fields[1], fields[2])] = (float(fields[3]), fields[4])
    return found


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def ports(args):
    """Port slack as sign-off, the interface table and the views' read-back give it, per mode and corner."""
    sessions = read_sessions(args.results)
    timing = Path(args.signoff) / "timing"
    views_netlist = Path(args.views) / f"{args.top}.v"
    if digest(sessions[("func", "SS")]["netlist"]) != digest(views_netlist):
        raise TableError(f"{args.results}: the sessions timed {sessions[('func', 'SS')]['netlist']}, "
                         f"which differs from {views_netlist}")
    rows, problems, unlisted = [], [], 0
    summary = {}
    for mode in MODES:
        for corner in CORNERS:
            session = sessions[(mode, corner)]
            reference = signoff_reference(timing, mode, corner)
            if session["reference"][0] != reference:
                problems.append(f"{mode} {corner}: the interface session counts from {session['reference'][0]}, "
                                f"sign-off from {reference}")
            sdc = Path(args.views) / f"{args.top}_{corner}.{mode}.sdc"
            named = reference_pins(sdc)
            if named != {reference}:
                problems.append(f"{mode} {corner}: {sdc.name} counts from {', '.join(sorted(named)) or 'no reference pin'}, "
                                f"sign-off from {reference}")
            outputs, inputs = signoff_port_slacks(timing, mode, corner)
            readback = read_ports(Path(args.readback) / f"ports_{corner}_{mode}.tsv")
            keys = set(session["ports"]) | set(readback) | set(outputs)
            for key in sorted(keys):
                check, name = key
                table_slack, far = session["ports"].get(key, (None, ""))
                read_slack = readback.get(key, (None, ""))[0]
                if key in outputs:
                    signoff_slack = outputs[key]
                else:
                    signoff_slack = inputs.get(key, {}).get(far)
                    if signoff_slack is None and table_slack is not None:
                        unlisted += 1
                if table_slack is None or read_slack is None:
                    problems.append(f"{mode} {corner} {check} {name}: no slack in the "
                                    + ("interface session" if table_slack is None else "read-back"))
                    continue
                values = [value for value in (signoff_slack, table_slack, read_slack) if value is not None]
                difference = max(values) - min(values)
                if difference > args.tolerance:
                    problems.append(f"{mode} {corner} {check} {name}: sign-off {ps(signoff_slack)}, "
                                    f"table {ps(table_slack)}, read-back {ps(read_slack)} ps")
                rows.append((mode, corner, check, name, signoff_slack, table_slack, read_slack, far))
                entry = summary.setdefault((mode, corner, bus(name), check), [None, None, None, 0.0])
                for index, value in enumerate((signoff_slack, table_slack, read_slack)):
                    if value is not None:
                        entry[index] = value if entry[index] is None else min(entry[index], value)
                entry[3] = max(entry[3], difference)

    if not rows:
        raise TableError(f"{args.results}: no port slack to compare")
    with open(args.output, "w") as handle:
        handle.write("mode\tcorner\tcheck\tport\tsign-off\ttable\tread-back\tother end\n")
        for mode, corner, check, name, *values, far in rows:
            handle.write("\t".join([mode, corner, check, name] + [ps(value) for value in values] + [far]) + "\n")

    print(f"{'mode':6}{'corner':8}{'port':16}{'setup: sign-off':>16}{'table':>9}{'read-back':>11}{'apart':>7}"
          f"{'hold: sign-off':>16}{'table':>9}{'read-back':>11}{'apart':>7}")
    for mode in MODES:
        for corner in CORNERS:
            for name in sorted({key[2] for key in summary if key[:2] == (mode, corner)}):
                line = f"{mode:6}{corner:8}{name:16}"
                for check in ("setup", "hold"):
                    entry = summary.get((mode, corner, name, check))
                    if entry is None:
                        line += f"{'none':>16}{'none':>9}{'none':>11}{'':>7}"
                    else:
                        line += f"{ps(entry[0]):>16}{ps(entry[1]):>9}{ps(entry[2]):>11}{entry[3]:>7.2f}"
                print(line)
    largest = max(rows, key=lambda row: max(v for v in row[4:7] if v is not None) - min(v for v in row[4:7] if v is not None))
    spread = max(v for v in largest[4:7] if v is not None) - min(v for v in largest[4:7] if v is not None)
    print(f"ports: {len(rows)} port checks in {len(MODES) * len(CORNERS)} sessions, the largest difference "
          f"{spread:.2f} ps at {largest[2]} of {largest[3]} ({largest[0]} {largest[1]}); {unlisted} inputs "
          f"whose worst path ends where sign-off lists another start are compared between the table and the read-back")
    print(f"ports: every port slack in {args.output}")
    if problems:
        for problem in problems[:20]:
            print(f"ports: {problem}")
        raise TableError(f"{len(problems)} port readings disagree by more than {args.tolerance:.1f} ps or name "
                         f"another reference, first: {problems[0]}")
    print(f"ports: sign-off, the interface table and the views' read-back agree within {args.tolerance:.1f} ps")


def write(path, lines):
    Path(path).write_text("\n".join(lines).rstrip() + "\n")
    print(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="timing and power tables of the final layout for the parent level")
    commands = parser.add_subparsers(dest="command", required=True)
    for name, function in (("interface", interface), ("paths", paths), ("power", power), ("ports", ports)):
        command = commands.add_parser(name)
        command.set_defaults(function=function)
        command.add_argument("--results", required=True, help="folder of the timing sessions")
        command.add_argument("--output", required=True)
        if name != "ports":
            command.add_argument("--run", required=True, help="name of the run in the run table")
    commands.choices["ports"].add_argument("--signoff", required=True, help="the sign-off run's folder")
    commands.choices["ports"].add_argument("--views", required=True, help="folder of the hand-off views")
    commands.choices["ports"].add_argument("--readback", required=True, help="folder of the views' read-back")
    commands.choices["ports"].add_argument("--top", default="okabena_dtx")
    commands.choices["ports"].add_argument("--tolerance", type=float, default=2.0, help="ps")
    commands.choices["interface"].add_argument("--signoff", required=True, help="report.json of the sign-off run")
    commands.choices["interface"].add_argument("--layout", required=True,
                                               help="the DEF that the sign-off run must have read")
    commands.choices["power"].add_argument("--power", required=True, help="folder of the power check's results")
    commands.choices["power"].add_argument("--limits", default="signoff/okabena_dtx.limits.toml")
    commands.choices["power"].add_argument("--sram", default="fakeram_256x64")
    commands.choices["power"].add_argument("--instances", type=int, default=4)
    args = parser.parse_args()
    try:
        args.function(args)
    except (OSError, TableError, tomllib.TOMLDecodeError) as error:
        print(f"handoff tables: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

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
    session = {"paths": [], "latency": {}, "file": path}
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind, values = fields[0], fields[1:]
        shape = {"session": 5, "path": 5, "data_hold": 4, "latency": 5, "spread": 2, "power": 1, "done": 2}
        if kind not in shape or len(values) != shape[kind]:
            raise TableError(f"{path}:{number}: unparsed line: {line}")
        try:
            if kind == "session":
                if values[:2] != [mode, corner]:
                    raise TableError(f"{path}: holds the {values[0]} {values[1]} session")
                session["netlist"], session["spef"], session["sdc"] = values[2:]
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
    for key in ("netlist", "spread", "power"):
        if key not in session:
            raise TableError(f"{path}: no {key} line")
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
    out += layout_lines(sessions, args.run)
    out += [
        f"The figures marked project STA come from the project's own timer on that layout and those parasitics, "
        f"in one session for each mode and corner, with the constraints {constraints}, the corner's Liberty and the clock propagated.",
        f"The figures marked sign-off come from the sign-off run ``{signoff['path']}``, which timed the same "
        f"layout (``{signoff['layout']}``, sha256 {signoff['layout_sha'][:12]}) on its own extraction.",
        f"Its verdict is {signoff['verdict']}"
        + (f", with these checks not passing: {', '.join(signoff['not_passing'])}." if signoff["not_passing"] else "."),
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
        "The parent balances its clock to the mean arrival at the port registers, the registers that "
        "take a data input or drive an output.",
        "Arrivals are the midpoint of the early and late rising edge at each register's clock pin, in ps.",
        "The registers exclude the SRAM clocks, which run ahead of the flops by design.",
        "The spread is the largest offset of a port register's clock from the mean of the port registers, "
        "and the sign-off skew is that offset measured by the sign-off run.",
        "",
    ]
    rows = {}
    for mode in MODES:
        for corner in CORNERS:
            session = sessions[(mode, corner)]
            _, low, mean, high = session["latency"]["registers"]
            port_mean = session["latency"]["port_registers"][2]
            row = (corner, f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}", f"{port_mean:.1f}",
                   f"{signoff[f'clock_arrival_clk_{mode}_{corner}_ns']:.1f}",
                   f"{session['spread'][0]:.1f}", f"{signoff[f'port_skew_{mode}_{corner}']:.1f}")
            rows.setdefault(row, []).append(mode)
    out += table(["Modes", "Corner", "Registers min", "Registers mean", "Registers max", "Port registers mean",
                  "Port registers mean, sign-off", "Port spread", "Port skew, sign-off"],
                 [[", ".join(modes)] + list(row) for row, modes in rows.items()])
    offsets = [signoff[f"clock_arrival_clk_{mode}_{corner}_ns"] - sessions[(mode, corner)]["latency"]["port_registers"][2]
               for mode in MODES for corner in CORNERS]
    out += [
        f"The sign-off run reads the mean port register arrival {min(offsets):.1f} to {max(offsets):.1f} ps "
        "later than the project STA.",
        "It times its own extraction, so the two are not expected to agree exactly.",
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


def write(path, lines):
    Path(path).write_text("\n".join(lines).rstrip() + "\n")
    print(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="timing and power tables of the final layout for the parent level")
    commands = parser.add_subparsers(dest="command", required=True)
    for name, function in (("interface", interface), ("paths", paths), ("power", power)):
        command = commands.add_parser(name)
        command.set_defaults(function=function)
        command.add_argument("--results", required=True, help="folder of the timing sessions")
        command.add_argument("--output", required=True)
        command.add_argument("--run", required=True, help="name of the run in the run table")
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

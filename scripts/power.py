#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

WORKLOADS = {"full": "workload", "backoff": "backoff", "idle": "idle"}
IDLE_LIMIT_PCT = 15.0
BACKOFF_LIMIT_PCT = 80.0

# goals of release 3.0 (specification, section Power goals): release 1.1's 18.64 pJ a cycle
# at 1474.56 MHz, and release 2.0's margin on the back-off ratio
FULL_GOAL_MW = 27.5
BACKOFF_GOAL_PCT = 79.0

# the window must hold this many cycles, so that start-up effects stay small
MINIMUM_WINDOW_CYCLES = 500


class CheckError(Exception):
    pass


def clock_period_ns(design):
    clocks = json.loads(Path(design).read_text())["clocks"]
    return float(clocks[0]["period_ns"])


def bench_figures(log):
    text = Path(log).read_text()
    lines = text.strip().splitlines()
    if not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in text:
        raise CheckError(f"{log}: the bench run did not pass")
    return dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))


def dump_end_ps(vcd):
    with open(vcd, "rb") as handle:
        handle.seek(0, 2)
        handle.seek(max(0, handle.tell() - 65536))
        times = re.findall(rb"^#(\d+)\s*$", handle.read(), re.M)
    if not times:
        raise CheckError(f"{vcd}: no time stamp near its end")
    return int(times[-1])


def window(log, vcd, design):
    """The sustained window of a run in ps, from the markers that the bench prints."""
    period = clock_period_ns(design)
    figures = bench_figures(log)
    for name in ("window_start_ns", "window_end_ns"):
        if name not in figures:
            raise CheckError(f"{log}: no FIGURE {name}")
    start_ns = float(figures["window_start_ns"])
    end_ns = float(figures["window_end_ns"])
    length = (end_ns - start_ns) / period
    if length < MINIMUM_WINDOW_CYCLES:
        raise CheckError(f"{log}: window of {length:.0f} cycles, fewer than {MINIMUM_WINDOW_CYCLES}")
    begin_ps = round(start_ns * 1000)
    end_ps = round(end_ns * 1000)
    if end_ps > dump_end_ps(vcd):
        raise CheckError(f"{vcd}: the dump ends before the window end at {end_ns:.1f} ns")
    return begin_ps, end_ps


def cell_power_mw(report):
    groups = json.loads(Path(report).read_text())
    try:
        total = groups["Total"]["total"]
        macro = groups["Macro"]["total"]
        pad = groups["Pad"]["total"]
    except KeyError as missing:
        raise CheckError(f"{report}: no group {missing}")
    return 1000.0 * (total - macro - pad)


def judge(directory, pending_path):
    power = {}
    for name, test in WORKLOADS.items():
        power[name] = cell_power_mw(Path(directory) / f"{test}.json")
    if power["full"] <= 0.0:
        raise CheckError(f"full-load power is {power['full']:.4f} mW")
    idle_pct = 100.0 * power["idle"] / power["full"]
    backoff_pct = 100.0 * power["backoff"] / power["full"]

    print(f"FIGURE power_full_mw {power['full']:.3f}")
    print(f"FIGURE power_backoff_mw {power['backoff']:.3f}")
    print(f"FIGURE power_idle_mw {power['idle']:.3f}")
    print(f"FIGURE power_backoff_pct {backoff_pct:.1f}")
    print(f"FIGURE power_idle_pct {idle_pct:.1f}")

    pending = read_pending(pending_path)
    failed = False
    checks = (("idle_ratio", f"idle at {idle_pct:.1f}% of full load against at most {IDLE_LIMIT_PCT:.1f}%",
               idle_pct <= IDLE_LIMIT_PCT),
              ("backoff_ratio", f"back-off at {backoff_pct:.1f}% of full load against at most {BACKOFF_LIMIT_PCT:.1f}%",
               backoff_pct <= BACKOFF_LIMIT_PCT),
              ("full_goal", f"full load at {power['full']:.3f} mW against the goal of at most {FULL_GOAL_MW:.1f} mW",
               power["full"] <= FULL_GOAL_MW),
              ("backoff_goal", f"back-off at {backoff_pct:.2f}% of full load against the goal of at most "
               f"{BACKOFF_GOAL_PCT:.1f}%", backoff_pct <= BACKOFF_GOAL_PCT))
    for item, label, met in checks:
        verdict = "PASS" if met else "FAIL"
        if verdict == "FAIL" and item in pending:
            verdict = "OPEN"
        elif verdict == "PASS" and item in pending:
            print(f"power: FAIL, pending row check_power {item} has nothing failing under it and must be removed")
            failed = True
        failed |= verdict == "FAIL"
        print(f"power: {verdict}, {label}")
        if verdict == "OPEN":
            print(f"power: OPEN {item}: {pending[item]}")
    return 1 if failed else 0


def read_pending(path):
    """Rows 'check_power ITEM reason' of the pending list; a row without a reason is an error."""
    rows = {}
    if not Path(path).exists():
        return rows
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 2)
        if not words or words[0] != "check_power":
            continue
        if len(words) < 3:
            raise CheckError(f"{path}: pending row '{line.strip()}' gives no reason")
        rows[words[1]] = words[2].strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description="standard-cell power of the three workloads")
    commands = parser.add_subparsers(dest="command", required=True)
    window_command = commands.add_parser("window", help="print the sustained window of a run in ps")
    window_command.add_argument("log")
    window_command.add_argument("vcd")
    window_command.add_argument("--design", default="design.json")
    judge_command = commands.add_parser("judge", help="compare the three workloads with the limits")
    judge_command.add_argument("directory")
    judge_command.add_argument("--pending", default="signoff/pending", help="open items that fail without failing the run")
    args = parser.parse_args()

    try:
        if args.command == "window":
            begin, end = window(args.log, args.vcd, args.design)
            print(begin, end)
            return 0
        return judge(args.directory, args.pending)
    except (OSError, ValueError, CheckError) as error:
        print(f"power: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())

"""Runs the CI steps in lanes side by side. The steps of a lane run one after another, and a lane
stops at its first failure while the others go on."""
import argparse
import os
import subprocess
import sys
import threading
import time
from pathlib import Path

report_lock = threading.Lock()


def say(text):
    with report_lock:
        print(text, flush=True)


def run_lane(name, steps, command, logs, results):
    for step in steps:
        start = time.monotonic()
        log = logs / f"{step}.log"
        with open(log, "w") as handle:
            status = subprocess.call(command + [step], stdout=handle, stderr=subprocess.STDOUT)
        seconds = time.monotonic() - start
        results.append((name, step, status, seconds))
        if status != 0:
            tail = log.read_text(errors="replace").splitlines()[-40:]
            say("\n".join([f"ci: {step} ({name}) FAILED after {seconds:.0f} s, last lines of {log}:"] + tail))
            return
        say(f"ci: {step} ({name}) passed in {seconds:.0f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, help="folder for each step's log")
    parser.add_argument("--make", default=os.environ.get("MAKE", "make"))
    parser.add_argument("--lane", nargs="+", action="append", required=True, metavar=("NAME", "STEP"),
                        help="a lane's name and its steps in order")
    args = parser.parse_args()

    lanes = [(lane[0], lane[1:]) for lane in args.lane]
    steps = [step for _, lane_steps in lanes for step in lane_steps]
    if any(not lane_steps for _, lane_steps in lanes) or len(set(steps)) != len(steps):
        print("ci: FAIL, every lane needs steps and no step may run twice")
        return 1
    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    command = args.make.split() + ["--no-print-directory"]

    start = time.monotonic()
    results = []
    threads = [threading.Thread(target=run_lane, args=(name, lane_steps, command, logs, results)) for name, lane_steps in lanes]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    seconds = time.monotonic() - start

    for name, lane_steps in lanes:
        lane_time = sum(result[3] for result in results if result[0] == name)
        say(f"ci: lane {name}, {len(lane_steps)} steps in {lane_time:.0f} s")
    passed = sum(1 for result in results if result[2] == 0)
    failed = len(results) - passed
    skipped = len(steps) - len(results)
    minutes, rest = divmod(round(seconds), 60)
    summary = f"ci: {passed} passed, {failed} failed"
    if skipped:
        summary += f", {skipped} not run after a failure in their lane"
    say(f"{summary}, in {minutes} min {rest} s")
    return 0 if failed == 0 and skipped == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

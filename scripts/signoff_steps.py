"""Runs the project's sign-off steps one after another and sorts each into passed, failed or
open. A step is open when its only failure is a set of missed targets, which it names on its
last line (MISSED key ...), and every one of them has a row in the pending list."""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path


def read_pending(path):
    rows = {}
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        if not text.strip() or text.lstrip().startswith("#"):
            continue
        key, _, reason = text.strip().partition(" ")
        # a check that reads its own rows takes them as 'OWNER ITEM reason'
        if key.startswith("check_"):
            item, _, reason = reason.strip().partition(" ")
            key = f"{key} {item}"
        if not reason.strip():
            raise ValueError(f"{path}:{number}: row {key} gives no reason")
        if key in rows:
            raise ValueError(f"{path}:{number}: row {key} stands twice")
        # keys with a colon belong to the sign-off command, which reads them itself
        if ":" not in key:
            rows[key] = reason.strip()
    return rows


def owned_rows(rows, lines):
    """Rows 'OWNER ITEM reason' of a check that reads its own rows, which it reports as OPEN ITEM
    and then passes."""
    found = []
    for key in rows:
        item = key.split()[1]
        if any(re.search(rf"\bOPEN\b.*\b{re.escape(item)}: ", text) for text in lines):
            found.append(key)
    return found


def missed_keys(lines):
    # the last line of the step's own output; make's closing error lines are passed over
    for text in reversed(lines):
        if re.match(r"make(\[\d+\])?: ", text) or not text.strip():
            continue
        match = re.match(r"MISSED((?: \S+)+)\s*$", text)
        return match.group(1).split() if match else []
    return []


def run_step(command, step, log):
    lines = []
    with open(log, "w") as handle:
        process = subprocess.Popen(command + [step], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for text in process.stdout:
            sys.stdout.write(text)
            handle.write(text)
            lines.append(text.rstrip("\n"))
        process.wait()
    return process.returncode, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", required=True, help="the pending list, one row a key")
    parser.add_argument("--logs", required=True, help="folder for each step's log")
    parser.add_argument("--make", default=os.environ.get("MAKE", "make"))
    parser.add_argument("steps", nargs="+")
    args = parser.parse_args()

    try:
        rows = read_pending(args.pending)
    except (OSError, ValueError) as error:
        print(f"signoff: FAIL, {error}")
        return 1
    Path(args.logs).mkdir(parents=True, exist_ok=True)
    command = args.make.split() + ["--no-print-directory"]

    passed, failed, opened = [], [], []
    covered = set()
    for step in args.steps:
        status, lines = run_step(command, step, Path(args.logs) / f"{step}.log")
        if status == 0:
            owned = owned_rows([key for key in rows if key.startswith("check_")], lines)
            covered.update(owned)
            (opened if owned else passed).append(step)
            continue
        keys = missed_keys(lines)
        unlisted = [key for key in keys if key not in rows]
        if keys and not unlisted:
            opened.append(step)
            covered.update(keys)
            for key in keys:
                print(f"signoff: {step} open, row {key} {rows[key]}")
        else:
            failed.append(step)
            if unlisted:
                print(f"signoff: {step} failed, {' '.join(unlisted)} missed with no row in {args.pending}")
            else:
                print(f"signoff: {step} failed")

    # a row must stand over a miss of this run
    idle = [key for key in rows if key not in covered]
    for key in idle:
        print(f"signoff: row {key} of {args.pending} stands over no miss of this run")

    if opened:
        print(f"signoff: open {' '.join(opened)}")
    summary = f"signoff: {len(passed)} passed, {len(failed) + len(idle)} failed, {len(opened)} open"
    if idle:
        summary += f" ({len(idle)} of the failed a row with no miss)"
    print(summary)
    return 1 if failed or idle else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Mutants of the PEAK_SEEN logic through the bench and the collision top, with the proofs of those no run can catch."""
import argparse
import json
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CONFIG = "rtl/dtx_config.sv"
TOP = "rtl/okabena_dtx.sv"
TABLE = "rtl/dtx_table.sv"
CELLS = "sim/asap7_cells.sv"

SET = "assign peak_active_any = |peak_stage_12;"
STAGE = "assign stage_12_active = active_12;"
CLEAR = "assign peak_clear = reg_write && address == ADDR_ERROR && data[6];"
ENABLE = ".enable     (reset_local | unit_enable | (peak_set & ~peak_seen)),"
TEST = ENABLE + "\n      .test_enable(scan_en),"
UPDATE = "peak_seen <= peak_set | (peak_seen & ~peak_clear);"
RESET = "    if (reset_local) begin\n      peak_seen <= 1'b0;"
READ = "ADDR_ERROR: read_value = {25'd0, peak_seen, clip_bits, error_bits};"
IDENTITY = "localparam logic [31:0] ID_VALUE = {16'hD7C0, 8'h03, 8'(ALIGN_DEPTH)};"

# name, file, text, replacement, and None for a mutant that a run must catch or the name of its
# miter in the proof list
MUTANTS = [
    ("set_lane_0", TOP, SET, "assign peak_active_any = |peak_stage_12[3:1];", None),
    ("set_lane_1", TOP, SET, "assign peak_active_any = peak_stage_12[3] | peak_stage_12[2] | peak_stage_12[0];", None),
    ("set_lane_2", TOP, SET, "assign peak_active_any = peak_stage_12[3] | peak_stage_12[1] | peak_stage_12[0];", None),
    ("set_lane_3", TOP, SET, "assign peak_active_any = |peak_stage_12[2:0];", None),
    ("set_stage_13", TABLE, STAGE, "assign stage_12_active = active_13;", None),
    ("set_stage_11", TABLE, STAGE, "assign stage_12_active = in_active;", None),
    ("clear_any_address", CONFIG, CLEAR, "assign peak_clear = reg_write && data[6];", None),
    ("clear_refused_write", CONFIG, CLEAR,
     "assign peak_clear = cfg_valid && opcode == OP_REG_WRITE && address == ADDR_ERROR && data[6];", None),
    ("clear_any_opcode", CONFIG, CLEAR, "assign peak_clear = packet_ok && address == ADDR_ERROR && data[6];", None),
    ("clear_data_5", CONFIG, CLEAR, "assign peak_clear = reg_write && address == ADDR_ERROR && data[5];", None),
    ("clear_data_7", CONFIG, CLEAR, "assign peak_clear = reg_write && address == ADDR_ERROR && data[7];", None),
    ("clear_no_data", CONFIG, CLEAR, "assign peak_clear = reg_write && address == ADDR_ERROR;", None),
    ("clear_data_0", CONFIG, CLEAR, "assign peak_clear = reg_write && address == ADDR_ERROR && !data[6];", None),
    ("clear_wins", CONFIG, UPDATE, "peak_seen <= (peak_set | peak_seen) & ~peak_clear;", None),
    ("no_clear", CONFIG, UPDATE, "peak_seen <= peak_set | peak_seen;", None),
    ("no_set", CONFIG, UPDATE, "peak_seen <= peak_seen & ~peak_clear;", None),
    ("no_reset", CONFIG, RESET, "    if (1'b0) begin\n      peak_seen <= 1'b0;", None),
    ("reset_to_1", CONFIG, RESET, "    if (reset_local) begin\n      peak_seen <= 1'b1;", None),
    ("enable_no_unit", CONFIG, ENABLE, ".enable     (reset_local | (peak_set & ~peak_seen)),", None),
    ("enable_no_set", CONFIG, ENABLE, ".enable     (reset_local | unit_enable),", None),
    ("enable_set_when_seen", CONFIG, ENABLE, ".enable     (reset_local | unit_enable | (peak_set & peak_seen)),", None),
    ("enable_no_reset", CONFIG, ENABLE, ".enable     (unit_enable | (peak_set & ~peak_seen)),", "peak_gate_no_reset"),
    ("enable_any_set", CONFIG, ENABLE, ".enable     (reset_local | unit_enable | peak_set),", "peak_gate_any_set"),
    ("enable_while_clear", CONFIG, ENABLE, ".enable     (reset_local | unit_enable | ~peak_seen),", "peak_gate_while_clear"),
    ("enable_always", CONFIG, ENABLE, ".enable     (1'b1),", "peak_gate_always"),
    ("gate_no_test", CONFIG, TEST, ENABLE + "\n      .test_enable(1'b0),", "peak_gate_no_test"),
    ("read_bit_7", CONFIG, READ, "ADDR_ERROR: read_value = {24'd0, peak_seen, 1'b0, clip_bits, error_bits};", None),
    ("read_zero", CONFIG, READ, "ADDR_ERROR: read_value = {25'd0, 1'b0, clip_bits, error_bits};", None),
    ("read_inverted", CONFIG, READ, "ADDR_ERROR: read_value = {25'd0, ~peak_seen, clip_bits, error_bits};", None),
    ("identity_2", CONFIG, IDENTITY, "localparam logic [31:0] ID_VALUE = {16'hD7C0, 8'h02, 8'(ALIGN_DEPTH)};", None),
]


def read_proofs(path):
    """Miters of the proof list by name: source, text and replacement, with \\n for a line break."""
    proofs = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        name, _sby, source, _module, find, replacement, _description = line.split("\t")
        proofs[name] = (source, find.replace("\\n", "\n"), replacement.replace("\\n", "\n"))
    return proofs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--collision", required=True, help="source of the collision top")
    parser.add_argument("--collision-top", required=True)
    parser.add_argument("--proofs", required=True, help="list of the miters that prove mutants no run can catch")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--top-option", required=True, help="the simulator's option that names the top")
    parser.add_argument("simulator", nargs="+", help="the simulator's command line, after --")
    args = parser.parse_args()

    design = json.load(open(args.design))
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    bench = design["bench"]
    period = str(design["clocks"][0]["period_ns"])
    incdirs = [f"+incdir+{folder}" for folder in bench["inc"]]
    for path in (args.collision, CELLS, args.proofs):
        if not Path(path).is_file():
            print(f"peak mutants: FAIL, {path} is missing")
            return 1

    # the clip run, which holds the tests of PEAK_SEEN, goes first, then the collision top with
    # the bench's files but its own top, then the other runs as the design file lists them
    plusargs = sorted(bench["plusargs"], key=lambda entry: "test=clip" not in entry)
    if not any("test=clip" in entry for entry in plusargs):
        print("peak mutants: FAIL, the design file has no run +test=clip")
        return 1
    runs = [(entry.replace("+", "").replace(" ", ","), bench["files"], bench["top"], entry.split(), "BENCH PASS")
            for entry in plusargs]
    shared = [file for file in bench["files"] if f"module {bench['top']}" not in Path(file).read_text()]
    runs.insert(1, ("collision", shared + [args.collision], args.collision_top, [], "COLLISION PASS"))

    # every mutant's text must stand exactly once in its file, and a proved mutant must be the
    # change of its miter
    proofs = read_proofs(args.proofs)
    sources = {}
    for name, path, original, changed, proof in MUTANTS:
        text = sources.setdefault(path, Path(path).read_text())
        if text.count(original) != 1:
            print(f"peak mutants: FAIL, {name}: {path} holds its text {text.count(original)} times, not once")
            return 1
        if proof is not None and proofs.get(proof) != (path, original, changed):
            print(f"peak mutants: FAIL, {name}: the proof list has no miter {proof} with the same change")
            return 1
    unused = sorted(set(proofs) - {proof for *_, proof in MUTANTS})
    if unused:
        print(f"peak mutants: FAIL, the proof list names miters of no mutant: {', '.join(unused)}")
        return 1

    # A run that ends in neither its pass nor its fail line did not run to its verdict (a copy
    # that does not compile, a crash), which is no catch.
    def run_one(name, rtl, stop_early):
        folder = work / name
        folder.mkdir(parents=True, exist_ok=True)
        results = []
        for label, files, top, extra, last in runs:
            log = folder / f"{label}.log"
            command = args.simulator + rtl + [CELLS] + files + incdirs + [args.top_option, top] + extra + [f"+period_ns={period}"]
            with open(log, "w") as handle:
                code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode
            lines = [line.strip() for line in log.read_text().splitlines()]
            if code == 0 and lines and lines[-1] == last:
                outcome = "pass"
            elif last.replace("PASS", "FAIL") in lines:
                outcome = "fail"
            else:
                outcome = "broken"
            results.append((label, outcome))
            if outcome != "pass" and stop_early:
                break
        return results

    def job(mutant):
        name, path, original, changed, proof = mutant
        rtl = list(design["files"])
        places = [index for index, file in enumerate(rtl) if Path(file).resolve() == Path(path).resolve()]
        if len(places) != 1:
            return mutant, None
        copy = work / name / "rtl" / Path(path).name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(sources[path].replace(original, changed))
        rtl[places[0]] = str(copy)
        return mutant, run_one(name, rtl, proof is None)

    start = time.monotonic()
    baseline = run_one("none", list(design["files"]), False)
    failed = [label for label, outcome in baseline if outcome != "pass"]
    print(f"no mutant: {len(baseline) - len(failed)} of {len(baseline)} runs pass")
    if failed:
        print(f"peak mutants: FAIL, with no mutant these runs fail: {', '.join(failed)} (logs in {work / 'none'})")
        return 1

    caught = 0
    proved = 0
    problems = []
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for mutant, results in pool.map(job, MUTANTS):
            name, path, original, changed, proof = mutant
            if results is None:
                problems.append(f"{name}: {path} is not among the design file's RTL")
                continue
            failing = [label for label, outcome in results if outcome != "pass"]
            broken = [label for label, outcome in results if outcome == "broken"]
            if broken:
                verdict = f"BROKEN in {broken[0]}"
                problems.append(f"{name}: run {broken[0]} ended in no verdict (log in {work / name})")
            elif proof is None:
                verdict = f"caught by {failing[0]}" if failing else "SURVIVED"
                if failing:
                    caught += 1
                else:
                    problems.append(f"{name} survived every run")
            else:
                verdict = f"passes every run, proved by miter {proof}" if not failing else f"CAUGHT by {failing[0]}"
                if failing:
                    problems.append(f"{name} has a proof but fails {failing[0]}")
                else:
                    proved += 1
            print(f"{name:22s} {path:20s} {verdict}")

    seconds = time.monotonic() - start
    print(f"peak mutants: {caught} caught, {proved} proved, {len(problems)} wrong, of {len(MUTANTS)}, in {seconds:.0f} s")
    for problem in problems:
        print(f"peak mutants: FAIL, {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Mutants of revision 3's PEAK_SEEN logic through the revision 3 bench and the collision top."""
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
COLLISION = "tb/dtx_peak_collision_tb.sv"
CELLS = "sim/asap7_cells.sv"

SET = "assign peak_active_any = |peak_stage_12;"
CLEAR = "assign peak_clear = reg_write && address == ADDR_ERROR && data[6];"
ENABLE = ".enable     (reset_local | unit_enable | (peak_set & ~peak_seen)),"
UPDATE = "peak_seen <= peak_set | (peak_seen & ~peak_clear);"
RESET = "    if (reset_local) begin\n      peak_seen <= 1'b0;"
READ = "ADDR_ERROR: read_value = {25'd0, peak_seen, clip_bits, error_bits};"
IDENTITY = "localparam logic [31:0] ID_VALUE = {16'hD7C0, 8'h03, 8'(ALIGN_DEPTH)};"

# unit enable and local reset are both reset_in registered on the free clock
RESET_COVERED = "unit_enable is high in every cycle in which reset_local is"
# with the gate closed there is no clear, and the bit is 1 or the set is 0, so D equals Q
OPENS_MORE = "opens the gate only in cycles in which the register loads its own value"

MUTANTS = [
    ("set_lane_0", TOP, SET, "assign peak_active_any = |peak_stage_12[3:1];", "caught"),
    ("set_lane_1", TOP, SET, "assign peak_active_any = peak_stage_12[3] | peak_stage_12[2] | peak_stage_12[0];", "caught"),
    ("set_lane_2", TOP, SET, "assign peak_active_any = peak_stage_12[3] | peak_stage_12[1] | peak_stage_12[0];", "caught"),
    ("set_lane_3", TOP, SET, "assign peak_active_any = |peak_stage_12[2:0];", "caught"),
    ("set_stage_13", TABLE, "assign stage_12_active = active_12;", "assign stage_12_active = active_13;", "caught"),
    ("clear_any_address", CONFIG, CLEAR, "assign peak_clear = reg_write && data[6];", "caught"),
    ("clear_refused_write", CONFIG, CLEAR,
     "assign peak_clear = cfg_valid && opcode == OP_REG_WRITE && address == ADDR_ERROR && data[6];", "caught"),
    ("clear_any_opcode", CONFIG, CLEAR, "assign peak_clear = packet_ok && address == ADDR_ERROR && data[6];", "caught"),
    ("clear_data_5", CONFIG, CLEAR, "assign peak_clear = reg_write && address == ADDR_ERROR && data[5];", "caught"),
    ("clear_data_7", CONFIG, CLEAR, "assign peak_clear = reg_write && address == ADDR_ERROR && data[7];", "caught"),
    ("clear_no_data", CONFIG, CLEAR, "assign peak_clear = reg_write && address == ADDR_ERROR;", "caught"),
    ("clear_wins", CONFIG, UPDATE, "peak_seen <= (peak_set | peak_seen) & ~peak_clear;", "caught"),
    ("no_reset", CONFIG, RESET, "    if (1'b0) begin\n      peak_seen <= 1'b0;", "caught"),
    ("enable_no_unit", CONFIG, ENABLE, ".enable     (reset_local | (peak_set & ~peak_seen)),", "caught"),
    ("enable_no_set", CONFIG, ENABLE, ".enable     (reset_local | unit_enable),", "caught"),
    ("enable_set_when_seen", CONFIG, ENABLE, ".enable     (reset_local | unit_enable | (peak_set & peak_seen)),", "caught"),
    ("enable_no_reset", CONFIG, ENABLE, ".enable     (unit_enable | (peak_set & ~peak_seen)),", RESET_COVERED),
    ("enable_any_set", CONFIG, ENABLE, ".enable     (reset_local | unit_enable | peak_set),", OPENS_MORE),
    ("enable_while_clear", CONFIG, ENABLE, ".enable     (reset_local | unit_enable | ~peak_seen),", OPENS_MORE),
    ("enable_always", CONFIG, ENABLE, ".enable     (1'b1),", OPENS_MORE),
    ("read_bit_7", CONFIG, READ, "ADDR_ERROR: read_value = {24'd0, peak_seen, 1'b0, clip_bits, error_bits};", "caught"),
    ("read_zero", CONFIG, READ, "ADDR_ERROR: read_value = {25'd0, 1'b0, clip_bits, error_bits};", "caught"),
    ("identity_2", CONFIG, IDENTITY, "localparam logic [31:0] ID_VALUE = {16'hD7C0, 8'h02, 8'(ALIGN_DEPTH)};", "caught"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design file of the patched copy")
    parser.add_argument("--src", required=True, help="root of the patched copy")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--top-option", required=True, help="the simulator's option that names the top")
    parser.add_argument("simulator", nargs="+", help="the simulator's command line, after --")
    args = parser.parse_args()

    design = json.load(open(args.design))
    src = Path(args.src)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    bench = design["bench"]
    period = str(design["clocks"][0]["period_ns"])
    incdirs = [f"+incdir+{folder}" for folder in bench["inc"]]
    cells = str(src / CELLS)
    collision = str(src / COLLISION)
    if not Path(collision).is_file():
        print(f"r32 mutants: FAIL, {collision} is missing")
        return 1

    # the bench's run with the ERROR monitors goes first, then the collision top, which takes the
    # bench's files but its top, then the other runs as the design file lists them
    plusargs = sorted(bench["plusargs"], key=lambda entry: "test=clip" not in entry)
    if not any("test=clip" in entry for entry in plusargs):
        print("r32 mutants: FAIL, the design file has no run +test=clip")
        return 1
    runs = [(entry.replace("+", "").replace(" ", ","), bench["files"], bench["top"], entry.split(), "BENCH PASS")
            for entry in plusargs]
    shared = [file for file in bench["files"] if f"module {bench['top']}" not in Path(file).read_text()]
    runs.insert(1, ("collision", shared + [collision], "dtx_peak_collision_tb", [], "COLLISION PASS"))

    # every mutant's text must stand exactly once in the patched copy
    sources = {}
    for name, path, original, changed, expect in MUTANTS:
        text = sources.setdefault(path, (src / path).read_text())
        if text.count(original) != 1:
            print(f"r32 mutants: FAIL, {name}: {path} holds its text {text.count(original)} times, not once")
            return 1

    def run_one(name, rtl, stop_early):
        folder = work / name
        folder.mkdir(parents=True, exist_ok=True)
        results = []
        for label, files, top, extra, last in runs:
            log = folder / f"{label}.log"
            command = args.simulator + rtl + [cells] + files + incdirs + [args.top_option, top] + extra + [f"+period_ns={period}"]
            with open(log, "w") as handle:
                code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode
            lines = log.read_text().splitlines()
            passed = code == 0 and bool(lines) and lines[-1].strip() == last
            results.append((label, passed))
            if not passed and stop_early:
                break
        return results

    def job(mutant):
        name, path, original, changed, expect = mutant
        rtl = list(design["files"])
        places = [index for index, file in enumerate(rtl) if Path(file).resolve() == (src / path).resolve()]
        if len(places) != 1:
            return mutant, None
        copy = work / name / "rtl" / Path(path).name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(sources[path].replace(original, changed))
        rtl[places[0]] = str(copy)
        return mutant, run_one(name, rtl, expect == "caught")

    start = time.monotonic()
    baseline = run_one("none", list(design["files"]), False)
    failed = [label for label, passed in baseline if not passed]
    print(f"no mutant: {len(baseline) - len(failed)} of {len(baseline)} runs pass")
    if failed:
        print(f"r32 mutants: FAIL, with no mutant these runs fail: {', '.join(failed)} (logs in {work / 'none'})")
        return 1

    caught = 0
    equivalent = 0
    problems = []
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for mutant, results in pool.map(job, MUTANTS):
            name, path, original, changed, expect = mutant
            if results is None:
                problems.append(f"{name}: {path} is not among the design file's RTL")
                continue
            failing = [label for label, passed in results if not passed]
            if expect == "caught":
                verdict = f"caught by {failing[0]}" if failing else "SURVIVED"
                if failing:
                    caught += 1
                else:
                    problems.append(f"{name} survived every run")
            else:
                verdict = f"passes every run, equivalent: {expect}" if not failing else f"CAUGHT by {failing[0]}"
                if failing:
                    problems.append(f"{name} is listed as equivalent but fails {failing[0]}")
                else:
                    equivalent += 1
            print(f"{name:22s} {path:20s} {verdict}")

    seconds = time.monotonic() - start
    print(f"r32 mutants: {caught} caught, {equivalent} equivalent, {len(problems)} wrong, in {seconds:.0f} s")
    for problem in problems:
        print(f"r32 mutants: FAIL, {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

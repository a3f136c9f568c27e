#!/usr/bin/env python3
"""Cells of a netlist that the threshold recovery of the ECO may move from LVT to RVT."""
import argparse
import sys
from collections import Counter
from pathlib import Path

from gated_flops import Netlist, NetlistError, read_liberty
from power_breakdown import BreakdownError, attribute

# the peaking branch draws mostly at full load, so a cut there raises the back-off share
PEAKING_UNITS = {"peak tables", "peak phase sums", "peak_amp_line", "peak_phase_line"}
CLASSES = {"flops", "logic", "hold buffers"}

# The RVT view at FF (a later issue of the file, by its library name) splits the A and B arcs
# of these cells by condition, where SS and TT have one arc each. A timer with the three
# corners loaded then passes the FF arcs by, so the flow could not time their hold.
BARRED = {"XOR2xp5", "XOR2x1", "XOR2x2", "XNOR2xp5", "XNOR2x1", "XNOR2x2", "HAxp5"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="okabena_dtx")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty + args.macro_liberty)
        macros = set(read_liberty(args.macro_liberty))
        netlist = Netlist(args.netlist, args.top)
        for name in [name for name, inst in netlist.instances.items() if not inst["pins"]]:
            del netlist.instances[name]
        unknown = sorted({inst["master"] for inst in netlist.instances.values()} - set(cells))
        if unknown:
            raise BreakdownError(f"no Liberty view of {', '.join(unknown[:5])}")
        standard = sorted(name for name, inst in netlist.instances.items() if inst["master"] not in macros)
        unit_of, class_of, _, _, _ = attribute(netlist, cells, macros, standard)
    except (OSError, ValueError, KeyError, NetlistError, BreakdownError) as error:
        print(f"recovery cells: FAIL, {error}", file=sys.stderr)
        return 1

    chosen = []
    left = Counter()
    for name in standard:
        master = netlist.instances[name]["master"]
        base, _, flavour = master.rpartition("_ASAP7_75t_")
        if unit_of[name] in PEAKING_UNITS or "peak" in name:
            left["peaking branch"] += 1
        elif class_of[name] not in CLASSES:
            left[class_of[name]] += 1
        elif cells[master]["kind"] in ("gate", "latch") or base.startswith(("ICG", "DFFASRHQN")):
            left["clock gates and synchronizer"] += 1
        elif flavour != "L":
            left[f"flavour {flavour}"] += 1
        elif base in BARRED:
            left["XOR and XNOR"] += 1
        elif f"{base}_ASAP7_75t_R" not in cells:
            left["no RVT twin"] += 1
        else:
            chosen.append(name)
    if not chosen:
        print("recovery cells: FAIL, no cell qualifies", file=sys.stderr)
        return 1

    Path(args.out).write_text("".join(f"{name}\n" for name in chosen))
    kinds = Counter(class_of[name] for name in chosen)
    print(f"recovery cells: {len(chosen)} of {len(standard)} ({', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))}); "
          f"left out: {', '.join(f'{n} {k}' for k, n in sorted(left.items()))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

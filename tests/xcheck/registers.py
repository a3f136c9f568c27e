#!/usr/bin/env python3
"""Probe of every register of a netlist for the four-state check. The probe is bound into
xcheck_tb and reads the output of each flip-flop cell at the end of the run."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from gated_flops import (Netlist, NetlistError, UsedSparesError, read_liberty, read_used_spares, spare_flop,  # noqa: E402
                         used_spare_faults)

# The testbench accepts a spare flop unknown by its exact name. A used spare flop has the
# synchronous clear of its register and must end known, so its probe name carries this suffix,
# under which the testbench holds it to the rule of every other register.
USED_SUFFIX = " (used spare)"


def reference(name):
    if all(character.isalnum() or character in "_$" for character in name) and not name[0].isdigit():
        return f"xcheck_tb.dut.{name}"
    return f"xcheck_tb.dut.\\{name} "


def probe(registers, used=frozenset()):
    count = len(registers)
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module xcheck_registers;",
        "",
        f"  localparam int COUNT = {count};",
        f"  localparam int SPARE_COUNT = {sum(spare for _, _, spare in registers)};",
        "",
        "  wire [COUNT-1:0] state;",
        "  string names [COUNT];",
        "",
    ]
    for index, (name, pin, _) in enumerate(registers):
        lines.append(f"  assign state[{index}] = {reference(name)}.{pin};")
    lines.append("")
    lines.append("  initial begin")
    for index, (name, _, _) in enumerate(registers):
        lines.append(f'    names[{index}] = "{name}{USED_SUFFIX if name in used else ""}";')
    lines += ["  end", "", "endmodule", "", "bind xcheck_tb xcheck_registers registers_probe ();", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="register probe of a netlist for the four-state check")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="okabena_dtx")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used-spares", metavar="FILE", help="spares that a fix rewired, whose flops must end known")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        netlist = Netlist(args.netlist, args.top)
        used = read_used_spares(args.used_spares)
    except (OSError, NetlistError, UsedSparesError) as error:
        print(f"xcheck registers: {error}", file=sys.stderr)
        return 1
    faults = used_spare_faults(used, {name: inst["master"] for name, inst in netlist.instances.items()})
    if faults:
        print(f"xcheck registers: the list of used spares does not fit the netlist: {'; '.join(faults[:4])}", file=sys.stderr)
        return 1

    unknown = sorted({inst["master"] for inst in netlist.instances.values() if inst["pins"]} - set(cells))
    if unknown:
        print(f"xcheck registers: no Liberty view of {', '.join(unknown[:5])}", file=sys.stderr)
        return 1

    registers = []
    for name, inst in sorted(netlist.instances.items()):
        cell = cells[inst["master"]] if inst["pins"] else {"kind": None}
        if cell["kind"] != "ff":
            continue
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output" and pin in inst["pins"]]
        if not outputs:
            print(f"xcheck registers: {name} has no connected output", file=sys.stderr)
            return 1
        registers.append((name, outputs[0], spare_flop(name) and name not in used))
    if not registers:
        print(f"xcheck registers: {args.netlist} holds no flip-flop", file=sys.stderr)
        return 1

    Path(args.out).write_text(probe(registers, used))
    spares = sum(spare for _, _, spare in registers)
    held = sum(1 for name, _, _ in registers if name in used)
    print(f"xcheck registers: {len(registers)} registers of {args.netlist}, {spares} of them spare flops"
          + (f", and {held} used spare flops held known" if used else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())

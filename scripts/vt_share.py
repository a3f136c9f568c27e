#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter

LIMIT_PCT = 25.0

STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

VERILOG_TOKEN = re.compile(r"(//[^\n]*|/\*.*?\*/)|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\S)", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def verilog_masters(text):
    masters = []
    statement = []
    for match in VERILOG_TOKEN.finditer(text):
        comment, escaped, identifier, other = match.groups()
        if comment:
            continue
        token = escaped or identifier or other
        if other == ";" or identifier == "endmodule":
            if len(statement) >= 3 and statement[0] not in KEYWORDS and statement[2] == "(":
                masters.append(statement[0])
            elif statement and statement[0] not in KEYWORDS:
                raise ValueError(f"statement not understood: {' '.join(statement)[:100]}")
            statement = []
            continue
        statement.append(token)
    return masters


def def_masters(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise ValueError(f"COMPONENTS announces {section.group(1)} components and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="share of standard cells that are SLVT")
    parser.add_argument("design", help="Verilog netlist or DEF")
    parser.add_argument("--macro", action="append", default=["fakeram_256x64"])
    args = parser.parse_args()

    try:
        with open_text(args.design) as handle:
            text = handle.read()
        if re.search(r"\.def(\.gz)?$", args.design):
            masters = def_masters(text)
        else:
            masters = verilog_masters(text)
    except (OSError, ValueError) as error:
        print(f"vt share: {args.design}: {error}", file=sys.stderr)
        return 1

    flavours = Counter()
    macros = 0
    physical = 0
    for master in masters:
        if master in args.macro:
            macros += 1
            continue
        match = STANDARD_CELL.match(master)
        if not match:
            print(f"vt share: {master} is neither an ASAP7 cell nor a known macro", file=sys.stderr)
            return 1
        if PHYSICAL_ONLY.match(master):
            physical += 1
            continue
        flavours[match.group(2)] += 1

    cells = sum(flavours.values())
    if cells == 0:
        print(f"vt share: {args.design} holds no standard cell", file=sys.stderr)
        return 1
    share = 100.0 * flavours["SL"] / cells
    print(f"{args.design}: {cells} standard cells, {macros} macros and {physical} taps, fill and decap left out")
    for flavour, count in sorted(flavours.items()):
        print(f"  {flavour:4s} {count:7d}  {100.0 * count / cells:6.2f}%")
    print(f"FIGURE slvt_cells_pct {share:.2f}")
    if share > LIMIT_PCT:
        print(f"vt share: FAIL, SLVT on {share:.2f}% of cells, over {LIMIT_PCT:.0f}%")
        return 1
    print(f"vt share: PASS, SLVT on {share:.2f}% of cells against at most {LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Floorplan picture of a placed or routed DEF: every cell filled in the colour of its unit."""
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

# unit colours, first match wins; registers and gates carry their unit in the name, so
# unnamed logic stays grey and the regions show through their registers
GROUPS = [
    ("spare groups", re.compile(r"^spare_"), (40, 230, 230)),
    ("amplitude lines and outputs", re.compile(r"^(main_amp_line|peak_amp_line)\.|^egress\..*am_"), (230, 60, 60)),
    ("phase lines and sums", re.compile(r"^peak_phase_line\.|phase_sum\.|^egress\..*pm_"), (240, 170, 40)),
    ("CORDIC lanes", re.compile(r"\.cordic\."), (70, 130, 230)),
    ("split, tables and interpolators", re.compile(r"\.(split|main_table|peak_table)\."), (60, 190, 110)),
    ("ingress, configuration, NCO, egress", re.compile(r"^(ingress|config_unit|nco|egress|reset_sync)\."), (190, 110, 220)),
]
LOGIC = (120, 120, 120)
MACRO = (250, 250, 200)
OUTLINE = (255, 255, 255)
HIGHLIGHT = (255, 255, 255)
SKIP = re.compile(r"^(FILLER|TAPCELL|DECAP)")


class PictureError(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes


def read_def(path, sizes):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and section):
        raise PictureError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    dbu = float(units[1])
    outline = [(float(x) / dbu, float(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die[1])]
    cells = []
    for entry in section[1].split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise PictureError(f"{path}: cannot read component '{entry.strip()[:60]}'")
        name, master = words[1].replace("\\", ""), words[2]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            raise PictureError(f"{path}: {name} is not placed")
        if SKIP.match(master):
            continue
        if master not in sizes:
            raise PictureError(f"{path}: no LEF size for {master}")
        width, height = sizes[master]
        if place[3] in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((name, master, float(place[1]) / dbu, float(place[2]) / dbu, width, height))
    return outline, cells


def colour(name, macro):
    if macro:
        return MACRO
    for _, pattern, rgb in GROUPS:
        if pattern.search(name):
            return rgb
    return LOGIC


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="masters drawn as macros")
    parser.add_argument("--scale", type=float, default=0.5, help="um per pixel")
    parser.add_argument("--highlight", help="file of cell names drawn bright over a dimmed layout")
    args = parser.parse_args()
    highlight = None
    if args.highlight:
        highlight = {line.split()[0] for line in Path(args.highlight).read_text().splitlines() if line.strip()}

    sizes = lef_sizes(args.lef)
    outline, cells = read_def(args.def_file, sizes)
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    margin = 2
    width = int((max(xs) - min(xs)) / args.scale) + 2 * margin
    height = int((max(ys) - min(ys)) / args.scale) + 2 * margin
    pixels = bytearray(width * height * 3)

    def fill(x1, y1, x2, y2, rgb):
        col1 = max(0, int((x1 - min(xs)) / args.scale) + margin)
        col2 = min(width, int((x2 - min(xs)) / args.scale) + margin + 1)
        row1 = max(0, height - 1 - int((y2 - min(ys)) / args.scale) - margin)
        row2 = min(height, height - int((y1 - min(ys)) / args.scale) - margin)
        for row in range(row1, row2):
            start = (row * width + col1) * 3
            pixels[start:(row * width + col2) * 3] = bytes(rgb) * (col2 - col1)

    counts = {}
    drawn = sorted(cells, key=lambda cell: (cell[1] in args.macros, colour(cell[0], False) != LOGIC))
    if highlight is not None:
        found = {cell[0] for cell in cells} & highlight
        if not found:
            raise PictureError(f"{args.highlight}: no cell of the layout is named there")
        drawn = sorted(cells, key=lambda cell: cell[0] in highlight)
    for name, master, x, y, w, h in drawn:
        rgb = colour(name, master in args.macros)
        if highlight is not None and name not in highlight:
            rgb = tuple(channel // 4 for channel in rgb)
        counts[rgb] = counts.get(rgb, 0) + 1
        if highlight is not None and name in highlight:
            # a new cell is a few pixels wide at most, so it is drawn with a margin
            fill(x - 1.5, y - 1.5, x + w + 1.5, y + h + 1.5, HIGHLIGHT)
            fill(x, y, x + w, y + h, rgb)
        else:
            fill(x, y, x + w, y + h, rgb)

    # the outline, edge by edge
    for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
        fill(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), OUTLINE)

    write_png(args.png, pixels, width, height)
    legend = [(label, rgb) for label, _, rgb in GROUPS] + [("other logic and buffers", LOGIC), ("SRAM macros", MACRO)]
    if highlight is not None:
        print(f"picture: {len(highlight & {cell[0] for cell in cells})} highlighted cells, framed in white")
        legend = []
    for label, rgb in legend:
        print(f"picture: {label:38s} rgb{rgb} {counts.get(rgb, 0)} cells")
    print(f"picture: {width} x {height} pixels, {args.scale} um a pixel, written to {args.png}")


if __name__ == "__main__":
    try:
        main()
    except (PictureError, OSError) as error:
        print(f"picture: FAIL {error}", file=sys.stderr)
        sys.exit(1)

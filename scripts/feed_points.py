#!/usr/bin/env python3
"""Feed points of the supply rails for the drop analysis, from the routed DEF.

The parent's grid is taken to cross the macro in rows a fixed pitch apart, the
same rows over the whole L, and to reach every M9 strap where a row crosses it
(the integration notes, section Power). The output is a TOML file that the
sign-off configuration includes.
"""
import argparse
import re
import sys
from pathlib import Path

STEP = 0.01


def straps(def_text, net, layer):
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", def_text, re.S | re.M)
    if not section:
        raise ValueError("the DEF has no SPECIALNETS section")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M)
    if not units:
        raise ValueError("the DEF gives no distance units")
    scale = float(units.group(1))
    block = re.search(rf"^\s*- {net}\b.*?;\s*$", section.group(0), re.S | re.M)
    if not block:
        raise ValueError(f"the DEF has no special net {net}")
    found = []
    pattern = rf"{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)"
    for width, x1, y1, x2, y2 in re.findall(pattern, block.group(0)):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2 = (int(value) / scale for value in (x1, y1, x2, y2))
        if x1 != x2:
            raise ValueError(f"{net} has a strap on {layer} that does not run north to south, at y {y1:.3f}")
        found.append((x1, min(y1, y2), max(y1, y2)))
    return found


def rows_on(low, high, first, pitch):
    index = max(0, int((low - first) // pitch))
    result = []
    while first + index * pitch <= high + 1e-9:
        row = first + index * pitch
        if row >= low - 1e-9:
            result.append(row)
        index += 1
    return result


def longest_reach(segments, first, pitch):
    worst = 0.0
    for x, low, high in segments:
        rows = rows_on(low, high, first, pitch)
        if not rows:
            return None
        gaps = [(upper - lower) / 2.0 for lower, upper in zip(rows, rows[1:])]
        worst = max(worst, rows[0] - low, high - rows[-1], *gaps)
    return worst


# the rows start where the longest stretch of any strap from its nearest row is shortest
def first_row(segments, pitch):
    base = min(low for x, low, high in segments)
    best = None
    for step in range(int(round(pitch / STEP))):
        first = base + step * STEP
        reach = longest_reach(segments, first, pitch)
        if reach is not None and (best is None or reach < best[0] - 1e-9):
            best = (reach, first)
    if best is None:
        raise ValueError(f"no placement of rows {pitch} um apart reaches every strap")
    return best[1]


def points(segments, first, pitch):
    return [(x, row) for x, low, high in segments for row in rows_on(low, high, first, pitch)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=43.2)
    args = parser.parse_args()
    try:
        text = Path(args.def_file).read_text()
        found = {net: straps(text, net, args.layer) for net in ("VDD", "VSS")}
        for net, segments in found.items():
            if not segments:
                raise ValueError(f"{net} has no {args.layer} strap")
        first = first_row(found["VDD"] + found["VSS"], args.pitch)
        lines = [f"# written by scripts/feed_points.py from {args.def_file}; do not edit",
                 f"# rows {args.pitch} um apart from y = {first:.3f} um",
                 "[power]"]
        for net, segments in found.items():
            feed = points(segments, first, args.pitch)
            entries = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in feed)
            lines.append(f"sources.{net} = [{entries}]")
        Path(args.output).write_text("\n".join(lines) + "\n")
    except (OSError, ValueError) as error:
        print(f"feed_points: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Feed points of the supply rails for the drop analysis, from the routed DEF.

The parent's grid is taken to reach every M9 strap of the block at points a fixed
pitch apart along it (the integration notes, section Power). The output is a TOML
file that the sign-off configuration includes.
"""
import argparse
import re
import sys
from pathlib import Path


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
        found.append(tuple(int(value) / scale for value in (x1, y1, x2, y2)))
    return found


def points(segments, pitch):
    result = []
    for x1, y1, x2, y2 in segments:
        length = abs(x2 - x1) + abs(y2 - y1)
        count = max(1, int(length // pitch))
        margin = (length - (count - 1) * pitch) / 2.0
        for index in range(count):
            along = margin + index * pitch
            if x1 == x2:
                result.append((x1, min(y1, y2) + along))
            else:
                result.append((min(x1, x2) + along, y1))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=43.2)
    args = parser.parse_args()
    try:
        text = Path(args.def_file).read_text()
        lines = [f"# written by scripts/feed_points.py from {args.def_file}; do not edit",
                 "[power]"]
        for net in ("VDD", "VSS"):
            feed = points(straps(text, net, args.layer), args.pitch)
            if not feed:
                raise ValueError(f"{net} has no {args.layer} strap")
            entries = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in feed)
            lines.append(f"sources.{net} = [{entries}]")
        Path(args.output).write_text("\n".join(lines) + "\n")
    except (OSError, ValueError) as error:
        print(f"feed_points: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Spare groups of a layout: place, nearest registers, free tracks and the slack around each,
from scripts/spare_report.tcl and the floorplan check's track table."""
import argparse
import csv
import re
import sys
from pathlib import Path

from gated_flops import UsedSparesError, read_used_spares
from spare_rules import NEAR_UM, SPARE_NAME, box_distance

NEAREST = 5
# the track table places a group by one point, which must fall on or beside its cells
TRACK_POINT_UM = 1.0


class SpareReportError(Exception):
    pass


def read_tsv(path, columns):
    path = Path(path)
    if not path.is_file():
        raise SpareReportError(f"{path} is missing")
    rows = list(csv.DictReader(path.open(), delimiter="\t"))
    if not rows:
        raise SpareReportError(f"{path} holds no row")
    missing = set(columns) - set(rows[0])
    if missing:
        raise SpareReportError(f"{path} has no column {', '.join(sorted(missing))}")
    return rows


def read_groups(path):
    """Cell boxes of each group, by name."""
    groups = {}
    for row in read_tsv(path, ["name", "x1", "y1", "x2", "y2"]):
        match = SPARE_NAME.match(row["name"])
        if not match:
            raise SpareReportError(f"{path}: {row['name']} is no spare cell")
        box = tuple(float(row[key]) for key in ("x1", "y1", "x2", "y2"))
        groups.setdefault(int(match.group(1)), {})[row["name"]] = box
    return groups


def host_groups(path, groups):
    """The group that holds each spare gate and enable cell: the one whose cells it touches."""
    hosts = {}
    for row in read_tsv(path, ["name", "x1", "y1", "x2", "y2"]):
        x1, y1, x2, y2 = (float(row[key]) for key in ("x1", "y1", "x2", "y2"))
        reach, group = min((min(box_distance((x1 + x2) / 2, (y1 + y2) / 2, box) for box in boxes.values()), group)
                           for group, boxes in groups.items())
        if reach > (x2 - x1) + TRACK_POINT_UM:
            raise SpareReportError(f"{path}: {row['name']} stands {reach:.2f} um from the nearest group, {group:02d}")
        hosts[row["name"]] = group
    return hosts


def short_name(name):
    match = SPARE_NAME.match(name)
    if match:
        return f"{match.group(2)}_{match.group(3)}"
    number = re.search(r"\d+", name).group(0)
    return f"enable {number}" if name.endswith("_enable") else f"gate {number}"


def read_tracks(path):
    """Free M2, M3 and M4 tracks of each group, by position: group, x, y, M2, M3, M4."""
    path = Path(path)
    if not path.is_file():
        raise SpareReportError(f"track table {path} is missing; the floorplan check writes it")
    tracks = {}
    with path.open() as handle:
        for number, fields in enumerate(csv.reader(handle, delimiter="\t"), 1):
            if not fields or fields[0].startswith("#"):
                continue
            found = re.search(r"\d+", fields[0])
            if number == 1 and not found:
                continue
            if len(fields) < 6 or not found:
                raise SpareReportError(f"{path} line {number}: expected group, x, y and free M2, M3, M4 tracks")
            try:
                x, y = float(fields[1]), float(fields[2])
                free = [int(float(value)) for value in fields[3:6]]
            except ValueError:
                raise SpareReportError(f"{path} line {number}: not a number in {fields[1:6]}")
            group = int(found.group(0))
            if group in tracks:
                raise SpareReportError(f"{path} line {number}: group {group:02d} appears twice")
            tracks[group] = (x, y, free)
    if not tracks:
        raise SpareReportError(f"{path} holds no group")
    return tracks


def slack(value):
    return None if value == "-" else float(value)


def report(args):
    groups = read_groups(Path(args.folder) / "spare_cells.tsv")
    used = read_used_spares(args.used_spares)
    registers = read_tsv(Path(args.folder) / "registers.tsv", ["name", "x", "y", "into_ps", "out_ps"])
    tracks = read_tracks(args.tracks)
    missing = sorted(set(groups) - set(tracks))
    if missing:
        raise SpareReportError(f"{args.tracks} has no row for group {', '.join(f'{group:02d}' for group in missing)}")
    extra = sorted(set(tracks) - set(groups))
    if extra:
        raise SpareReportError(f"{args.tracks} names group {extra[0]:02d}, which the layout does not hold")

    # the cells of each group that the fix used, and those it left
    members = {group: set(cells) for group, cells in groups.items()}
    if used:
        for name, group in host_groups(Path(args.folder) / "spare_gates.tsv", groups).items():
            members[group].add(name)
        known = set().union(*members.values())
        strangers = sorted(set(used) - known)
        if strangers:
            raise SpareReportError(f"the list of used spares names {', '.join(strangers[:4])}, which the layout does not hold")

    rows = []
    for group, cells in sorted(groups.items()):
        boxes = list(cells.values())
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        x, y, free = tracks[group]
        if box_distance(x, y, box) > TRACK_POINT_UM:
            raise SpareReportError(f"group {group:02d} is at ({box[0]:.2f}, {box[1]:.2f}) in the layout but at "
                                   f"({x:.2f}, {y:.2f}) in {args.tracks}, which belongs to another layout")
        distances = []
        for register in registers:
            point = float(register["x"]), float(register["y"])
            distances.append((min(box_distance(*point, cell) for cell in boxes), register))
        distances.sort(key=lambda item: (item[0], item[1]["name"]))
        near = [register for distance, register in distances if distance <= NEAR_UM]
        into = [slack(register["into_ps"]) for register in near if slack(register["into_ps"]) is not None]
        out = [slack(register["out_ps"]) for register in near if slack(register["out_ps"]) is not None]
        rows.append({
            "group": group, "box": box, "nearest": distances[:NEAREST], "free": free, "near": len(near),
            "into": min(into) if into else None, "out": min(out) if out else None,
            "used": sorted(name for name in members[group] if name in used),
            "left": sum(1 for name in members[group] if name not in used),
        })

    title = args.title or Path(args.folder).name
    lines = [title, "=" * len(title), ""]
    lines.append(f"Generated by scripts/spare_report.py from scripts/spare_report.tcl's output in {args.folder}")
    lines.append(f"and the floorplan check's track table {args.tracks}.")
    lines.append("Each group is placed by the lower-left corner of the box around its cells, in um. Distances")
    lines.append("are Manhattan, from a register's centre to the nearest cell of the group. The free tracks")
    lines.append("are those beside the group on M2, M3 and M4. Into and out of are the worst setup slacks at")
    lines.append(f"SS, in ps, of the paths into and out of the registers within {NEAR_UM:.0f} um of the group, the")
    lines.append("scan inputs and chain ends left out.")
    touched = [row["group"] for row in rows if row["used"]]
    whole = [row["group"] for row in rows if not row["used"]]
    if used:
        lines.append(f"Used names the cells of the group that the fix rewired, from {args.used_spares}, with a")
        lines.append("pair's gate and its enable in the group that holds them, and Left counts the cells still")
        lines.append(f"free. The fix used {len(used)} spares in {len(touched)} groups "
                     f"({', '.join(f'{group:02d}' for group in touched)}), and {len(whole)} of {len(rows)} groups are")
        lines.append(f"left whole ({', '.join(f'{group:02d}' for group in whole) or 'none'}).")
    lines.append("")
    lines += [".. list-table::", "   :header-rows: 1", ""]
    header = ["Group", "x", "y", "Nearest registers", "M2", "M3", "M4",
              f"Within {NEAR_UM:.0f} um", "Into", "Out of"] + (["Used", "Left"] if used else [])
    lines.append(f"   * - {header[0]}")
    lines += [f"     - {cell}" for cell in header[1:]]
    for row in rows:
        lines.append(f"   * - {row['group']:02d}")
        lines.append(f"     - {row['box'][0]:.2f}")
        lines.append(f"     - {row['box'][1]:.2f}")
        nearest = [f"``{register['name']}`` {distance:.1f}" for distance, register in row["nearest"]]
        lines.append(f"     - | {nearest[0]}")
        lines += [f"       | {entry}" for entry in nearest[1:]]
        lines += [f"     - {count}" for count in row["free"]]
        lines.append(f"     - {row['near']}")
        lines += [f"     - {'-' if row[key] is None else format(row[key], '.1f')}" for key in ("into", "out")]
        if used:
            lines.append(f"     - {', '.join(short_name(name) for name in row['used']) or 'none'}")
            lines.append(f"     - {row['left']}")
    lines.append("")
    Path(args.output).write_text("\n".join(lines))

    timed = [(min(value for value in (row["into"], row["out"]) if value is not None), row["group"])
             for row in rows if row["into"] is not None or row["out"] is not None]
    if not timed:
        raise SpareReportError(f"no group has a timed register within {NEAR_UM:.0f} um")
    least, group = min(timed)
    lonely = sum(1 for row in rows if row["near"] == 0)
    print(f"spare report: {len(rows)} groups, worst slack within {NEAR_UM:.0f} um {least:.1f} ps at group "
          f"{group:02d}, {lonely} groups with no register within {NEAR_UM:.0f} um"
          + (f"; {len(used)} spares used in groups {', '.join(f'{number:02d}' for number in touched)}, "
             f"{len(whole)} groups left whole" if used else ""))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="output folder of scripts/spare_report.tcl")
    parser.add_argument("--tracks", required=True, help="free tracks by group, from the floorplan check")
    parser.add_argument("--title", default="")
    parser.add_argument("--output", required=True)
    parser.add_argument("--used-spares", metavar="FILE", help="spares that a fix rewired, whose use each group shows")
    args = parser.parse_args()
    try:
        return report(args)
    except (OSError, KeyError, ValueError, SpareReportError, UsedSparesError) as error:
        print(f"spare report: FAIL, {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())

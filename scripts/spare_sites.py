#!/usr/bin/env python3
"""Sites of the spare-cell groups on the timing-driven placement.

Reads the rows, fixed cells, tables, output registers and registers that flow/spares.tcl
dumps, chooses the fewest group centres that bring every register within its rule's radius
less the register displacement measured from placement to the final layout, pairs
neighbouring groups under one spare clock gate, and lays each group into two free rows next
to its centre. Writes the cells with their places for flow/spares.tcl to create.
"""
import argparse
import math
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_rules as rules  # noqa: E402


class Design:
    def __init__(self, path):
        self.rows, self.fixed, self.macros, self.outputs, self.registers, self.cells = [], [], [], [], [], []
        self.output_registers = []
        self.widths = {}
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            kind, values = words[0], words[1:]
            try:
                if kind == "site":
                    self.site_width, self.row_height = float(values[0]), float(values[1])
                elif kind == "halo":
                    self.halo = (float(values[0]), float(values[1]))
                elif kind == "row":
                    self.rows.append({"x": float(values[1]), "y": float(values[2]), "orient": values[3],
                                      "count": int(values[4])})
                elif kind == "master":
                    self.widths[values[0]] = float(values[1])
                elif kind in ("fixed", "macro", "output", "output_register"):
                    box = tuple(float(value) for value in values[1:5])
                    {"fixed": self.fixed, "macro": self.macros, "output": self.outputs,
                     "output_register": self.output_registers}[kind].append((values[0], box))
                elif kind == "cell":
                    self.cells.append(tuple(float(value) for value in values[:4]))
                elif kind == "register":
                    self.registers.append((values[0], float(values[1]), float(values[2])))
                else:
                    raise ValueError(f"unknown record '{kind}'")
            except (IndexError, ValueError) as error:
                sys.exit(f"spare_sites: {path}:{number}: cannot read '{line}': {error}")
        for name in ("site_width", "halo"):
            if not hasattr(self, name):
                sys.exit(f"spare_sites: {path} gives no {name}")
        if not self.rows or not self.registers or not self.macros:
            sys.exit(f"spare_sites: {path} gives {len(self.rows)} rows, {len(self.registers)} registers "
                     f"and {len(self.macros)} tables")


def free_intervals(design, keepouts):
    """Free x intervals of each row, less fixed cells and keep-out boxes (um)."""
    rows = []
    for row in design.rows:
        y1, y2 = row["y"], row["y"] + design.row_height
        x1, x2 = row["x"], row["x"] + row["count"] * design.site_width
        blocked = sorted((box[0], box[2]) for box in keepouts
                         if box[1] < y2 - 1e-6 and box[3] > y1 + 1e-6 and box[0] < x2 and box[2] > x1)
        intervals, start = [], x1
        for b1, b2 in blocked:
            if b1 > start:
                intervals.append((start, b1))
            start = max(start, b2)
        if start < x2:
            intervals.append((start, x2))
        rows.append(dict(row, free=intervals))
    return rows


def snap(value, origin, step, up=True):
    count = (value - origin) / step
    count = math.ceil(count - 1e-6) if up else math.floor(count + 1e-6)
    return origin + count * step


def fits(row, x1, x2):
    return any(a <= x1 + 1e-6 and x2 <= b + 1e-6 for a, b in row["free"])


def place_span(row, centre, width, site):
    """Origin of a span of width nearest to centre inside one free interval, or None."""
    best = None
    for a, b in row["free"]:
        lo = snap(a, row["x"], site, up=True)
        hi = snap(b - width, row["x"], site, up=False)
        if hi < lo - 1e-6:
            continue
        x = min(max(snap(centre - width / 2, row["x"], site, up=True), lo), hi)
        if best is None or abs(x + width / 2 - centre) < abs(best + width / 2 - centre):
            best = x
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="dump of flow/spares.tcl")
    parser.add_argument("--reduction", type=float, required=True,
                        help="um taken off every radius for the register displacement after placement")
    parser.add_argument("--output-margin", type=float, default=None,
                        help="um added to the distance from output registers for their displacement (default: the reduction)")
    parser.add_argument("--grid", type=float, default=1.0, help="spacing of candidate centres, um")
    parser.add_argument("--row-step", type=int, default=4, help="rows between candidate centres")
    parser.add_argument("--channel-foot", type=float, default=0.0,
                        help="um at the foot of each table channel where no group goes")
    parser.add_argument("--window", type=float, default=4.0, help="half width in um of the density window")
    parser.add_argument("--rounds", type=int, default=30, help="rounds of moving groups and removing one")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pairing-starts", type=int, default=200, help="random starts of the pairing search")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.output_margin is None:
        args.output_margin = args.reduction

    design = Design(args.design)
    site = design.site_width
    halo_x, halo_y = design.halo
    tables = [box for _, box in design.macros]
    channels = rules.table_channels(tables, halo_x, halo_y)
    if len(channels) != 4:
        sys.exit(f"spare_sites: found {len(channels)} table channels, expected 4")

    masters = rules.masters_of_group()
    for master in list(masters.values()) + [rules.GATE_MASTER, rules.ENABLE_MASTER]:
        if master not in design.widths:
            sys.exit(f"spare_sites: no width for {master}")
    first_width = sum(design.widths[masters[cell]] for cell in rules.FIRST_ROW)
    gate_width = design.widths[rules.GATE_MASTER] + design.widths[rules.ENABLE_MASTER]
    second_width = sum(design.widths[masters[cell]] for cell in rules.SECOND_ROW)
    span = max(first_width + gate_width, second_width)

    # The output registers keep their distance on the final layout, so their own displacement
    # is added to it. They sit at their pins and move far less than the registers at large, and
    # with the registers' margin no site reached the status registers packed at the west pins.
    # Their pin buffers are kept at the distance alone, since repair moves them.
    def grown(boxes, margin):
        return [(x1 - margin, y1 - margin, x2 + margin, y2 + margin) for _, (x1, y1, x2, y2) in boxes]

    keepouts = ([box for _, box in design.fixed] + grown(design.output_registers, rules.OUTPUT_KEEPOUT_UM + args.output_margin)
                + grown(design.outputs, rules.OUTPUT_KEEPOUT_UM))
    rows = free_intervals(design, keepouts)
    rows.sort(key=lambda row: (row["y"], row["x"]))
    by_y = {}
    for row in rows:
        by_y.setdefault(round(row["y"], 4), []).append(row)
    levels = sorted(by_y)

    # registers and the radius each must keep to a group centre. The placement is not yet
    # legal, so a register over a table goes to the nearest side of the table's halo, where
    # legalization will put it.
    blocked = [(x1 - halo_x, y1 - halo_y, x2 + halo_x, y2 + halo_y) for x1, y1, x2, y2 in tables]

    def inside(x, y):
        return any(b[0] < x < b[2] and b[1] < y < b[3] for b in blocked)

    def legal_point(x, y):
        if not inside(x, y):
            return x, y
        sides = [(x, y)]
        for box in blocked:
            sides += [(box[0], y), (box[2], y), (x, box[3])]
        return min((point for point in sides if not inside(*point)),
                   key=lambda point: abs(point[0] - x) + abs(point[1] - y))

    names, points, radii, reasons = [], [], [], []
    moved = 0
    for name, x, y in design.registers:
        if legal_point(x, y) != (x, y):
            x, y = legal_point(x, y)
            moved += 1
        radius, reason = rules.radius_of(name, x, y, channels)
        names.append(name)
        points.append((x, y))
        radii.append(radius - args.reduction)
        reasons.append(reason)
    points = np.array(points)
    radii = np.array(radii)

    # candidate centres: a point on the grid where two neighbouring rows hold a whole group
    def row_at(level, x1, x2):
        for row in by_y.get(level, []):
            if fits(row, x1, x2):
                return row
        return None

    candidates = []
    for index in range(len(levels) - 1):
        low, high = levels[index], levels[index + 1]
        if abs(high - low - design.row_height) > 1e-3:
            continue
        y = high
        if index % args.row_step:
            continue
        xs = np.arange(0.0, max(row["x"] + row["count"] * site for row in rows), args.grid)
        for x in xs:
            if rules.channel_of(x, y, channels) is not None and y < args.channel_foot:
                continue
            if row_at(low, x - span / 2, x + span / 2) and row_at(high, x - span / 2, x + span / 2):
                candidates.append((x, y))
    candidates = np.array(candidates)
    print(f"spare_sites: {len(names)} registers ({moved} over a table taken to its halo), "
          f"{len(candidates)} candidate centres, channels "
          + ", ".join(f"{x1:.2f}-{x2:.2f}" for x1, _, x2, _ in channels))

    cover = np.zeros((len(points), len(candidates)), bool)
    for start in range(0, len(candidates), 2000):
        chunk = candidates[start:start + 2000]
        distance = np.abs(points[:, None, 0] - chunk[None, :, 0]) + np.abs(points[:, None, 1] - chunk[None, :, 1])
        cover[:, start:start + 2000] = distance <= radii[:, None]
    lonely = ~cover.any(axis=1)
    if lonely.any():
        sys.exit("spare_sites: no candidate reaches " + ", ".join(names[i] for i in np.flatnonzero(lonely)[:10]))

    def greedy(uncovered):
        chosen = []
        uncovered = uncovered.copy()
        while uncovered.any():
            gain = cover[uncovered].sum(axis=0)
            best = int(gain.argmax())
            chosen.append(best)
            uncovered &= ~cover[:, best]
        return chosen

    def improve(chosen):
        changed = True
        while changed:
            changed = False
            counts = cover[:, chosen].sum(axis=1)
            for candidate in list(chosen):
                if (counts[cover[:, candidate]] > 1).all():
                    chosen.remove(candidate)
                    counts = cover[:, chosen].sum(axis=1)
                    changed = True
            # two neighbouring groups that one centre can replace
            for a in range(len(chosen)):
                for b in range(a + 1, len(chosen)):
                    if np.abs(candidates[chosen[a]] - candidates[chosen[b]]).sum() > 2 * rules.FAR_UM + 10:
                        continue
                    rest = [c for i, c in enumerate(chosen) if i not in (a, b)]
                    need = ~cover[:, rest].any(axis=1)
                    whole = cover[need].all(axis=0)
                    if whole.any():
                        chosen[:] = rest + [int(whole.argmax())]
                        changed = True
                        break
                if changed:
                    break
        return chosen

    # cell density of the placement around each candidate, over the rows a group takes and a
    # few um either side: a group on a crowded site pushes cells into the channels' mouths
    width_x = int(math.ceil(max(row["x"] + row["count"] * site for row in rows))) + 1
    width_y = int(math.ceil(max(row["y"] for row in rows) + design.row_height)) + 1
    scale = 4
    density = np.zeros((width_x * scale, width_y * scale))
    for x1, y1, x2, y2 in design.cells:
        i1, i2 = int(x1 * scale), max(int(x1 * scale) + 1, int(round(x2 * scale)))
        j1, j2 = int(y1 * scale), max(int(y1 * scale) + 1, int(round(y2 * scale)))
        density[i1:i2, j1:j2] += 1.0
    integral = np.zeros((density.shape[0] + 1, density.shape[1] + 1))
    integral[1:, 1:] = density.cumsum(0).cumsum(1)

    def crowding(x, y, half_x=args.window, half_y=args.window / 2):
        i1, i2 = max(0, int((x - half_x) * scale)), min(density.shape[0], int((x + half_x) * scale))
        j1, j2 = max(0, int((y - half_y) * scale)), min(density.shape[1], int((y + half_y) * scale))
        total = integral[i2, j2] - integral[i1, j2] - integral[i2, j1] + integral[i1, j1]
        return total / max(1, (i2 - i1) * (j2 - j1))

    crowd = np.array([crowding(x, y) for x, y in candidates])

    rng = np.random.default_rng(args.seed)

    def shake(chosen):
        # every group moves to a random centre that still reaches the registers it alone reaches
        for index in rng.permutation(len(chosen)):
            rest = chosen[:index] + chosen[index + 1:]
            need = ~cover[:, rest].any(axis=1)
            options = np.flatnonzero(cover[need].all(axis=0))
            chosen[index] = int(rng.choice(options))
        return chosen

    best = improve(greedy(np.ones(len(names), bool)))
    start = len(best)
    for _ in range(args.rounds):
        trial = improve(shake(list(best)))
        if len(trial) < len(best):
            best = trial
    print(f"spare_sites: {start} groups from the greedy cover, {len(best)} after {args.rounds} rounds")

    # each group moves to the least crowded centre that still reaches what it alone reaches
    before = crowd[best].mean()
    for _ in range(3):
        for index in range(len(best)):
            rest = best[:index] + best[index + 1:]
            need = ~cover[:, rest].any(axis=1)
            options = np.flatnonzero(cover[need].all(axis=0))
            best[index] = int(options[np.argmin(crowd[options])])
    print(f"spare_sites: mean density at the group centres {100 * before:.0f}% before moving to free sites, "
          f"{100 * crowd[best].mean():.0f}% after")

    # every table channel holds a group of its own
    for index, (x1, y1, x2, y2) in enumerate(channels):
        if not any(x1 <= candidates[c][0] <= x2 and candidates[c][1] <= y2 for c in best):
            inside = [c for c in range(len(candidates)) if x1 <= candidates[c][0] <= x2 and candidates[c][1] <= y2]
            if not inside:
                sys.exit(f"spare_sites: table channel {index} has no room for a group")
            best.append(inside[int(np.argmin(crowd[inside]))])
            print(f"spare_sites: table channel {index} gets a group of its own")

    # an even count, so that every spare gate serves two groups: the extra group goes where
    # most registers have one group alone
    if len(best) % 2:
        single = cover[:, best].sum(axis=1) == 1
        gain = cover[single].sum(axis=0)
        best.append(int(np.argmin(np.where(gain >= gain.max() * 0.8, crowd, np.inf))))
        print("spare_sites: one group added for an even count")

    # groups ordered west to east within bands of rows, and paired by nearest neighbours
    centres = [tuple(candidates[c]) for c in best]
    order = sorted(range(len(centres)), key=lambda i: (round(centres[i][1] / 20), centres[i][0]))
    centres = [centres[i] for i in order]
    edges = sorted((abs(a[0] - b[0]) + abs(a[1] - b[1]), i, j)
                   for i, a in enumerate(centres) for j, b in enumerate(centres) if i < j)
    partner = {}
    for length, i, j in edges:
        if i not in partner and j not in partner:
            partner[i] = j
            partner[j] = i
    if len(partner) != len(centres):
        sys.exit("spare_sites: groups left without a partner")

    # The greedy matching leaves its last pairs far apart, so pairs swap partners while the sum of
    # the lengths' fourth powers falls, which works mostly on the longest pair. One local search
    # can still stop with a long pair, so it starts again from matchings drawn at random with the
    # run's seed, and the matching with the shortest longest pair is kept.
    def length(i, j):
        return abs(centres[i][0] - centres[j][0]) + abs(centres[i][1] - centres[j][1])

    def improved(pairs):
        pairs = list(pairs)
        swapped = True
        while swapped:
            swapped = False
            for p in range(len(pairs)):
                for q in range(p + 1, len(pairs)):
                    (a, b), (c, d) = pairs[p], pairs[q]
                    now = length(a, b) ** 4 + length(c, d) ** 4
                    for first, second in (((a, c), (b, d)), ((a, d), (b, c))):
                        if length(*first) ** 4 + length(*second) ** 4 < now * (1 - 1e-12):
                            pairs[p], pairs[q] = tuple(sorted(first)), tuple(sorted(second))
                            (a, b), (c, d) = pairs[p], pairs[q]
                            now = length(a, b) ** 4 + length(c, d) ** 4
                            swapped = True
        return pairs

    def score(pairs):
        return (max(length(i, j) for i, j in pairs), sum(length(i, j) ** 2 for i, j in pairs))

    pairs = improved(sorted({tuple(sorted((i, j))) for i, j in partner.items()}))
    shuffler = random.Random(args.seed)
    for _ in range(args.pairing_starts):
        order = list(range(len(centres)))
        shuffler.shuffle(order)
        trial = improved([tuple(sorted(order[k:k + 2])) for k in range(0, len(order), 2)])
        if score(trial) < score(pairs):
            pairs = trial
    pairs.sort()
    longest = max(length(i, j) for i, j in pairs)
    if longest > rules.MAX_PAIR_UM:
        sys.exit(f"spare_sites: a pair of groups is {longest:.1f} um apart, over {rules.MAX_PAIR_UM:.0f} um")

    # lay each group into two rows next to its centre; placed spares block later ones
    holder = {i: j for j, (i, _) in enumerate(pairs)}
    out = []
    placed_boxes = []
    group_boxes = {}
    for group, (cx, cy) in enumerate(centres):
        widths = [design.widths[masters[cell]] for cell in rules.FIRST_ROW]
        first = list(rules.FIRST_ROW)
        if group in holder:
            first += ["gate", "enable"]
            widths.append(gate_width)
        width_a = sum(widths)
        best_place = None
        for index in range(len(levels) - 1):
            low, high = levels[index], levels[index + 1]
            if abs(high - low - design.row_height) > 1e-3 or abs(high - cy) > 6.0:
                continue
            for row_a in by_y[low]:
                x_a = place_span(row_a, cx, width_a, site)
                if x_a is None:
                    continue
                for row_b in by_y[high]:
                    x_b = place_span(row_b, cx, second_width, site)
                    if x_b is None:
                        continue
                    cost = abs(x_a + width_a / 2 - cx) + abs(x_b + second_width / 2 - cx) + 2 * abs(high - cy)
                    if best_place is None or cost < best_place[0]:
                        best_place = (cost, row_a, x_a, row_b, x_b)
        if best_place is None:
            sys.exit(f"spare_sites: no room for group {group} at ({cx:.2f}, {cy:.2f})")
        _, row_a, x_a, row_b, x_b = best_place
        boxes = []
        for row, x, cells in ((row_a, x_a, first), (row_b, x_b, list(rules.SECOND_ROW))):
            for cell in cells:
                if cell == "gate":
                    name, master = rules.gate_name(holder[group]), rules.GATE_MASTER
                elif cell == "enable":
                    name, master = rules.enable_name(holder[group]), rules.ENABLE_MASTER
                else:
                    kind, index = cell.rsplit("_", 1)
                    name, master = rules.cell_name(group, kind, int(index)), masters[cell]
                width = design.widths[master]
                out.append(f"cell {name} {master} {x:.4f} {row['y']:.4f} {row['orient']}")
                box = (x, row["y"], x + width, row["y"] + design.row_height)
                boxes.append(box)
                x += width
            # the span is taken from the row for the groups that follow
            x0 = min(b[0] for b in boxes if abs(b[1] - row["y"]) < 1e-6)
            row["free"] = [piece for a, b in row["free"]
                           for piece in ((a, min(b, x0)), (max(a, x), b)) if piece[1] - piece[0] > 1e-6]
        placed_boxes += boxes
        group_boxes[group] = boxes
    for pair, (i, j) in enumerate(pairs):
        out.append(f"pair {rules.gate_name(pair)} {i} {j}")

    # the groups as laid out must still meet every reduced radius
    misses = []
    area = 0.0
    for line in out:
        words = line.split()
        if words[0] == "cell":
            area += design.widths[words[2]] * design.row_height
    for k, (name, (x, y)) in enumerate(zip(names, points)):
        nearest = min(min(rules.box_distance(x, y, box) for box in boxes) for boxes in group_boxes.values())
        if nearest > radii[k] + 1e-6:
            misses.append(f"{name} ({reasons[k]}) {nearest:.2f} um from a group, allowed {radii[k]:.2f}")
    if misses:
        sys.exit("spare_sites: the laid-out groups miss:\n  " + "\n  ".join(misses[:20]))
    if area > rules.MAX_AREA_UM2:
        sys.exit(f"spare_sites: {len(centres)} groups take {area:.2f} um2, over {rules.MAX_AREA_UM2}")
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"spare_sites: pairs of groups at most {longest:.1f} um apart")
    print(f"spare_sites: {len(centres)} groups and {len(pairs)} spare gates, {area:.2f} um2, radii less "
          f"{args.reduction:.2f} um")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Judges the table channels' mouths on a global route, which must leave a free track in every mouth GCell on every layer."""
import argparse
import math
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path


class MouthError(Exception):
    pass


class RouteMap:
    def __init__(self, path):
        self.adjustments = {}
        self.directions = {}
        self.macros = {}
        self.pins = defaultdict(list)
        self.capacity = defaultdict(dict)
        self.usage = defaultdict(dict)
        self.dbu = None
        self.core = None
        self.halo = None
        self.grid_x = self.grid_y = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "g":
                layer, i, j = words[1], int(words[2]), int(words[3])
                self.capacity[layer][(i, j)] = float(words[4])
                self.usage[layer][(i, j)] = float(words[5])
            elif kind == "dbu":
                self.dbu = float(words[1])
            elif kind == "core":
                self.core = [int(value) for value in words[1:5]]
            elif kind == "halo":
                self.halo = [int(value) for value in words[1:3]]
            elif kind == "x":
                self.grid_x = [int(value) for value in words[1:]]
            elif kind == "y":
                self.grid_y = [int(value) for value in words[1:]]
            elif kind == "adjustment":
                self.adjustments[words[1]] = float(words[2])
            elif kind == "layer":
                self.directions[words[1]] = words[2]
            elif kind == "macro":
                self.macros[words[1]] = (words[2], [int(value) for value in words[3:7]])
            elif kind == "pin":
                self.pins[words[1]].append((words[2], [int(value) for value in words[3:7]]))
        if not (self.dbu and self.core and self.halo and self.grid_x and self.grid_y):
            raise MouthError(f"{path}: no units, core, halo or GCell grid")
        if not self.directions:
            raise MouthError(f"{path}: no routing layer")
        for layer in self.directions:
            if not self.capacity[layer]:
                raise MouthError(f"{path}: no GCell of {layer}")
        self.step_x = self.grid_x[1] - self.grid_x[0]
        self.step_y = self.grid_y[1] - self.grid_y[0]

    def um(self, value):
        return value / self.dbu

    def box(self, i, j):
        return (self.grid_x[i], self.grid_y[j], self.grid_x[i] + self.step_x, self.grid_y[j] + self.step_y)


def crossings(path, route):
    """Wires of each GCell on each layer. A guide along the layer's direction counts where it
    crosses the GCell's east or north edge, the edge whose usage the router saves for the GCell."""
    wires = defaultdict(lambda: defaultdict(int))
    nets = defaultdict(lambda: defaultdict(set))
    net = None
    count = 0
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
            continue
        if len(words) != 5:
            continue
        x1, y1, x2, y2 = (int(value) for value in words[:4])
        layer = words[4]
        if layer not in route.directions:
            continue
        count += 1
        i1, j1 = x1 // route.step_x, y1 // route.step_y
        i2, j2 = (x2 - 1) // route.step_x, (y2 - 1) // route.step_y
        if route.directions[layer] == "horizontal":
            cells = [(i, j) for j in range(j1, j2 + 1) for i in range(i1, i2)]
        else:
            cells = [(i, j) for i in range(i1, i2 + 1) for j in range(j1, j2)]
        for cell in cells:
            wires[layer][cell] += 1
            nets[layer][cell].add(net)
    if count == 0:
        raise MouthError(f"{path}: no route guide on the routing layers")
    return wires, nets


def mouths(route, with_channels):
    """Each pair of tables faces a channel, and the nets of their pins leave it across the pin
    edges, over the tables. A channel's mouth is therefore the two tables beside it, from each
    pin edge to the table's far edge and from the core's south edge to the top of the tables'
    halo. With with_channels the channel between the pin edges is judged as well."""
    tables = sorted(route.macros.items(), key=lambda item: item[1][1][0])
    if len(tables) < 2 or len(tables) % 2:
        raise MouthError(f"found {len(tables)} SRAMs, which do not form pairs")
    result = []
    for index in range(0, len(tables), 2):
        (west_name, (_, west_box)), (east_name, (_, east_box)) = tables[index], tables[index + 1]
        west_pins = route.pins[west_name]
        east_pins = route.pins[east_name]
        if not west_pins or not east_pins:
            raise MouthError(f"no signal pins on {west_name} or {east_name}")
        west_edge = max(box[2] for _, box in west_pins)
        east_edge = min(box[0] for _, box in east_pins)
        if west_edge != west_box[2] or east_edge != east_box[0]:
            raise MouthError(f"the pins of {west_name} and {east_name} do not face each other across a channel")
        bottom = route.core[1]
        top = max(west_box[3], east_box[3]) + route.halo[1]
        boxes = [(west_box[0], bottom, west_edge, top), (east_edge, bottom, east_box[2], top)]
        if with_channels:
            boxes.append((west_edge, bottom, east_edge, top))
        result.append({"name": f"channel {index // 2}", "edges": (west_edge, east_edge), "boxes": boxes})
    return result


def judged_on(route, layer, capacity, usage, count):
    if capacity <= 0:
        return False
    reserve = math.ceil(route.adjustments.get(layer, 0.0) * capacity - 1e-9)
    return usage - count - reserve <= capacity / 2


def judge(route, wires, mouth_list):
    """A GCell is judged on a layer when the router keeps at least half of its tracks open to
    wires; where an SRAM, a strap or a via stack takes more, the few tracks left are pin access
    or a wire passing the shape. A judged GCell is full when its wires leave no track free."""
    rows = []
    full = []
    for mouth in mouth_list:
        cells = [(i, j) for i in range(len(route.grid_x)) for j in range(len(route.grid_y))
                 if any(x1 <= route.grid_x[i] + route.step_x / 2 < x2 and y1 <= route.grid_y[j] + route.step_y / 2 < y2
                        for x1, y1, x2, y2 in mouth["boxes"])]
        for layer in route.directions:
            judged = excluded = 0
            worst = 0.0
            for cell in cells:
                capacity = route.capacity[layer].get(cell, 0.0)
                usage = route.usage[layer].get(cell, 0.0)
                count = wires[layer].get(cell, 0)
                if not judged_on(route, layer, capacity, usage, count):
                    excluded += 1
                    continue
                judged += 1
                worst = max(worst, usage / capacity)
                if usage >= capacity and count > 0:
                    full.append((mouth["name"], layer, cell, usage, capacity, count))
            rows.append((mouth["name"], layer, judged, excluded, worst))
    return rows, full


def write_png(path, route, wires, mouth_list, layers, scale):
    """One band a layer group, each GCell coloured by its usage, full GCells in magenta, SRAMs
    outlined in white and the mouths in cyan."""
    top = max(box[3] for mouth in mouth_list for box in mouth["boxes"])
    columns = len(route.grid_x)
    rows = min(len(route.grid_y), int(math.ceil((top - route.grid_y[0]) / route.step_y)) + 4)
    gap = 3
    width = columns * scale
    height = len(layers) * rows * scale + (len(layers) - 1) * gap
    pixels = bytearray([32, 32, 32] * width * height)

    def put(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            pixels[3 * (y * width + x):3 * (y * width + x) + 3] = bytes(colour)

    for band, group in enumerate(layers):
        base = band * (rows * scale + gap)
        for i in range(columns):
            for j in range(rows):
                share = 0.0
                filled = False
                judged = False
                for layer in group:
                    capacity = route.capacity[layer].get((i, j), 0.0)
                    usage = route.usage[layer].get((i, j), 0.0)
                    count = wires[layer].get((i, j), 0)
                    if not judged_on(route, layer, capacity, usage, count):
                        continue
                    judged = True
                    share = max(share, usage / capacity)
                    filled = filled or (usage >= capacity and count > 0)
                if not judged:
                    colour = (90, 90, 90)
                elif filled:
                    colour = (255, 0, 255)
                else:
                    level = min(share, 1.0)
                    colour = (int(255 * min(1.0, 2 * level)), int(255 * min(1.0, 2 * (1 - level))), 40)
                for dx in range(scale):
                    for dy in range(scale):
                        put(i * scale + dx, base + (rows - 1 - j) * scale + dy, colour)

        def outline(box, colour):
            bx1 = int((box[0] - route.grid_x[0]) / route.step_x * scale)
            bx2 = int((box[2] - route.grid_x[0]) / route.step_x * scale)
            by1 = base + rows * scale - int((box[1] - route.grid_y[0]) / route.step_y * scale)
            by2 = base + rows * scale - int((min(box[3], route.grid_y[0] + rows * route.step_y) - route.grid_y[0])
                                            / route.step_y * scale)
            for x in range(bx1, bx2):
                put(x, max(by2, base), colour)
                put(x, by1 - 1, colour)
            for y in range(max(by2, base), by1):
                put(bx1, y, colour)
                put(bx2 - 1, y, colour)

        for _, box in route.macros.values():
            outline(box, (255, 255, 255))
        for mouth in mouth_list:
            for box in mouth["boxes"]:
                outline(box, (0, 220, 255))

    raw = b"".join(b"\x00" + bytes(pixels[3 * width * y:3 * width * (y + 1)]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("map", help="GCell map written by scripts/channel_mouths.tcl")
    parser.add_argument("guides", help="route guides of the same global route")
    parser.add_argument("--png", help="picture of the table row's foot")
    parser.add_argument("--scale", type=int, default=3)
    parser.add_argument("--nets", type=int, default=0, help="list the nets of this many full GCells")
    parser.add_argument("--channels", action="store_true", help="judge the channels between the pin edges too")
    args = parser.parse_args()

    try:
        route = RouteMap(args.map)
        wires, nets = crossings(args.guides, route)
        mouth_list = mouths(route, args.channels)
        rows, full = judge(route, wires, mouth_list)
    except (MouthError, OSError, ValueError, IndexError) as error:
        print(f"channel mouths: {error}")
        return 1

    for mouth in mouth_list:
        west, east = (route.um(value) for value in mouth["edges"])
        boxes = ", ".join("({:.2f}, {:.2f}) to ({:.2f}, {:.2f})".format(*(route.um(value) for value in box))
                          for box in mouth["boxes"])
        print(f"{mouth['name']}: pin edges {west:.2f} and {east:.2f} um, mouth {boxes} um")
    print(f"{'mouth':<10} {'layer':<6} {'judged':>7} {'blocked':>8} {'worst':>7} {'full':>5}")
    for name, layer, judged, excluded, worst in rows:
        count = sum(1 for item in full if item[0] == name and item[1] == layer)
        print(f"{name:<10} {layer:<6} {judged:>7} {excluded:>8} {100 * worst:>6.0f}% {count:>5}")
        if judged == 0:
            print(f"channel mouths: {name} has no GCell judged on {layer}")
            return 1

    for name, layer, (i, j), usage, capacity, count in full[:20]:
        x1, y1, x2, y2 = (route.um(value) for value in route.box(i, j))
        line = f"full: {name} {layer} ({x1:.2f}, {y1:.2f}) to ({x2:.2f}, {y2:.2f}) um, usage {usage:.0f} of {capacity:.0f} with {count} wires"
        print(line)
    for name, layer, cell, usage, capacity, count in full[:args.nets]:
        print(f"nets: {name} {layer} {cell}: {' '.join(sorted(nets[layer][cell]))}")
    if len(full) > 20:
        print(f"full: ... and {len(full) - 20} more")

    if args.png:
        write_png(args.png, route, wires, mouth_list, [["M6"], list(route.directions)], args.scale)

    if full:
        print(f"channel mouths: FAIL, {len(full)} full GCells in the mouths")
        print("MISSED channel-mouths")
        return 1
    print(f"channel mouths: PASS, no full GCell in {len(mouth_list)} mouths on {len(route.directions)} layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())

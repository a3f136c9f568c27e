#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

SECTIONS = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "BLOCKAGES", "REGIONS", "GROUPS",
            "SCANCHAINS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "STYLES", "PINPROPERTIES"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
          "TECHNOLOGY", "HISTORY"}
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|INV|HB)")


class ParseError(Exception):
    pass


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match[2]
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match[1]] = value
        elif line.strip() and not line.strip().startswith("#"):
            raise ParseError(f"{path}: cannot read '{line.strip()}'")
    return settings


def read_sites(paths):
    sites = {}
    name = None
    for line in (line for path in paths for line in Path(path).read_text().splitlines()):
        words = line.split()
        if words[:1] == ["SITE"] and ";" not in words:
            name = words[1]
        elif name and words[:1] == ["SIZE"]:
            sites[name] = (float(words[1]), float(words[3]))
        elif name and words[:2] == ["END", name]:
            name = None
    return sites


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def tokens_of(path):
    # escaped name characters are kept without their backslashes
    text = re.sub(r"#[^\n]*", "", Path(path).read_text()).replace("\\", "")
    text = re.sub(r"\"[^\"]*\"", "STRING", text)
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def split_statements(tokens):
    """Yields (section, statement tokens); sections end at END SECTION, which takes no semicolon."""
    section = None
    current = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and not current and index + 1 < len(tokens) and tokens[index + 1] in SECTIONS | {"DESIGN"}:
            if tokens[index + 1] != "DESIGN" and tokens[index + 1] != section:
                raise ParseError(f"END {tokens[index + 1]} inside {section}")
            section = None
            index += 2
            continue
        if token == ";":
            if section is None and current and current[0] in SECTIONS:
                section = current[0]
            else:
                yield section, current
            current = []
        else:
            current.append(token)
        index += 1
    if current:
        raise ParseError(f"statement without an end: {' '.join(current[:8])}")


def points_of(words):
    """Reads ( x y ) pairs, with * for a repeated coordinate, and stops at the first other word."""
    points = []
    index = 0
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        values = words[index + 1:end]
        x = points[-1][0] if values[0] == "*" else int(values[0])
        y = points[-1][1] if values[1] == "*" else int(values[1])
        points.append((x, y))
        index = end + 1
    return points, index


def wiring_of(words):
    """Shapes of routed wiring: (layer, x1, y1, x2, y2, kind) with kind wire, via or rect."""
    shapes = []
    index = 0
    layer = None
    width = 0
    fresh = True
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            fresh = True
            layer = words[index + 1]
            index += 2
            if index < len(words) and re.fullmatch(r"-?\d+", words[index]):
                width = int(words[index])
                index += 1
            else:
                width = 0
            continue
        if word == "SHIELD":
            fresh = True
            layer = words[index + 2]
            width = int(words[index + 3])
            index += 4
            continue
        if word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
            continue
        if word == "+" and words[index + 1] == "RECT":
            rect_layer = words[index + 2]
            (a, b), used = points_of(words[index + 3:])
            shapes.append((rect_layer, min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]), "rect"))
            index += 3 + used
            continue
        if word == "+" and words[index + 1] == "POLYGON":
            polygon_layer = words[index + 2]
            points, used = points_of(words[index + 3:])
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            shapes.append((polygon_layer, min(xs), min(ys), max(xs), max(ys), "rect"))
            index += 3 + used
            continue
        if word == "+":
            break
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            previous = shapes[-1] if shapes and shapes[-1][5] == "point" and not fresh else None
            fresh = False
            x = previous[3] if values[0] == "*" else int(values[0])
            y = previous[4] if values[1] == "*" else int(values[1])
            if previous is not None and previous[0] == layer:
                half = width // 2
                shapes[-1] = (layer, min(previous[3], x) - half, min(previous[4], y) - half,
                              max(previous[3], x) + half, max(previous[4], y) + half, "wire")
            shapes.append((layer, x, y, x, y, "point"))
            index = end + 1
            continue
        if word in ("RECT", "VIRTUAL"):
            _, used = points_of(words[index + 1:])
            index += 1 + used
            continue
        if word == "TAPER":
            index += 1
            continue
        if word == "TAPERRULE":
            index += 2
            continue
        # a via name after a point
        if shapes and shapes[-1][5] == "point":
            point = shapes[-1]
            shapes.append((word, point[1], point[2], point[1], point[2], "via"))
            index += 1
            continue
        raise ParseError(f"cannot read wiring at '{' '.join(words[index:index + 6])}'")
    return [shape for shape in shapes if shape[5] != "point"]


class Def:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.special = []
        self.wires = []
        self.nets = {}
        for section, words in split_statements(tokens_of(path)):
            self.take(section, words)
        if self.dbu is None or not self.die:
            raise ParseError(f"{path}: no UNITS or DIEAREA")

    def take(self, section, words):
        if section is None:
            keyword = words[0]
            if keyword == "UNITS":
                self.dbu = int(words[3])
            elif keyword == "DIEAREA":
                self.die, _ = points_of(words[1:])
            elif keyword == "ROW":
                self.rows.append({"name": words[1], "site": words[2], "x": int(words[3]), "y": int(words[4]),
                                  "orient": words[5], "count_x": int(words[7]), "count_y": int(words[9]),
                                  "step_x": int(words[11]), "step_y": int(words[12])})
            elif keyword not in HEADER:
                raise ParseError(f"{self.path}: cannot read '{' '.join(words[:6])}'")
        elif section == "COMPONENTS":
            if words[0] != "-":
                raise ParseError(f"{self.path}: cannot read component '{' '.join(words[:6])}'")
            component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                    component.update(status=word, x=int(words[index + 2]), y=int(words[index + 3]), orient=words[index + 5])
                elif word == "UNPLACED" and words[index - 1] == "+":
                    component["status"] = word
            self.components[words[1]] = component
        elif section == "PINS":
            if words[0] != "-":
                raise ParseError(f"{self.path}: cannot read pin '{' '.join(words[:6])}'")
            pin = {"net": None, "direction": None, "use": "SIGNAL", "layer": None, "rect": None,
                   "status": None, "x": None, "y": None, "orient": None, "special": False}
            index = 2
            while index < len(words):
                word = words[index]
                if word != "+":
                    index += 1
                    continue
                key = words[index + 1]
                if key == "NET":
                    pin["net"] = words[index + 2]
                elif key == "DIRECTION":
                    pin["direction"] = words[index + 2]
                elif key == "USE":
                    pin["use"] = words[index + 2]
                elif key == "SPECIAL":
                    pin["special"] = True
                elif key == "LAYER" and pin["layer"] is None:
                    pin["layer"] = words[index + 2]
                    rest = words[index + 3:]
                    while rest and rest[0] != "(":
                        rest = rest[1:]
                    points, _ = points_of(rest)
                    pin["rect"] = (*points[0], *points[1])
                elif key in ("PLACED", "FIXED", "COVER") and pin["status"] is None:
                    pin.update(status=key, x=int(words[index + 3]), y=int(words[index + 4]), orient=words[index + 6])
                index += 2
            self.pins[words[1]] = pin
        elif section == "SPECIALNETS":
            name = words[1]
            for index, word in enumerate(words):
                if word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD", "RECT", "POLYGON"):
                    for shape in wiring_of(words[index + 1:] if words[index + 1] not in ("RECT", "POLYGON") else words[index:]):
                        self.special.append((name, *shape))
        elif section == "NETS":
            name = words[1]
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                end = words.index(")", index)
                connections.append(tuple(words[index + 1:end][:2]))
                index = end + 1
            self.nets[name] = connections
            for start, word in enumerate(words):
                if word == "+" and words[start + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    for shape in wiring_of(words[start + 1:]):
                        self.wires.append((name, *shape))
        # vias, blockages, regions, groups and properties are not judged here

    def um(self, value):
        return value / self.dbu


def polygon_area(points):
    total = 0
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


def overlaps(a, b):
    """Positive-area overlap of two boxes (x1, y1, x2, y2)."""
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def component_box(design, masters, name):
    component = design.components[name]
    width, height = masters[component["master"]]["size"]
    width, height = round(width * design.dbu), round(height * design.dbu)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def pin_box(pin):
    x1, y1, x2, y2 = pin["rect"]
    corners = [(x1, y1), (x2, y2)]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
            "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}
    moved = [turn[pin["orient"]](x, y) for x, y in corners]
    xs = [pin["x"] + x for x, _ in moved]
    ys = [pin["y"] + y for _, y in moved]
    return min(xs), min(ys), max(xs), max(ys)


class Outline:
    def __init__(self, design, settings):
        points = design.die
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        self.box = (min(xs), min(ys), max(xs), max(ys))
        if len(points) == 2:
            fraction = float(settings["notch_fraction"])
            width, height = self.box[2] - self.box[0], self.box[3] - self.box[1]
            self.notch = (round(self.box[2] - fraction * width), round(self.box[3] - fraction * height), self.box[2], self.box[3])
            self.rectilinear = False
        else:
            inner = [point for point in points if point[0] not in (self.box[0], self.box[2]) and point[1] not in (self.box[1], self.box[3])]
            if len(points) != 6 or len(inner) != 1:
                raise ParseError("the die is neither a box nor an L")
            self.notch = (inner[0][0], inner[0][1], self.box[2], self.box[3])
            self.rectilinear = True
        box_area = (self.box[2] - self.box[0]) * (self.box[3] - self.box[1])
        notch_area = (self.notch[2] - self.notch[0]) * (self.notch[3] - self.notch[1])
        self.area = box_area - notch_area


def read_pending(path, owner):
    """Rows of the pending list that belong to this check: 'OWNER ITEM reason'. Rows whose
    key holds a colon are signoff's, and rows of other checks are theirs."""
    pending = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split(None, 2)
        if not words or words[0].startswith("#") or ":" in words[0] or words[0] != owner:
            continue
        if len(words) < 3:
            raise ParseError(f"{path}:{number}: a row needs an item and a reason: '{line.strip()}'")
        if words[1] in pending:
            raise ParseError(f"{path}:{number}: {owner} {words[1]} stands twice")
        pending[words[1]] = words[2].strip()
    return pending


class Report:
    def __init__(self, owner, pending):
        self.owner = owner
        self.pending = pending
        self.judged = set()
        self.passed = 0
        self.failed = 0
        self.opened = 0

    def run(self, name, check, *arguments):
        """Runs one check; a crash is a failure, never a pass."""
        try:
            result = check(*arguments)
        except (ParseError, KeyError, ValueError, IndexError, TypeError, ZeroDivisionError) as error:
            self.check(name, [f"the check could not run: {type(error).__name__}: {error}"])
            return None
        failures, detail = result[:2] if isinstance(result, tuple) else (result, "")
        self.check(name, failures, detail)
        return result

    def check(self, name, failures, detail=""):
        """A failure is a text, or an (item, text) pair; plain texts count under the check's own item."""
        items = {}
        for failure in failures:
            item, text = failure if isinstance(failure, tuple) else (name.replace(" ", "_"), failure)
            items.setdefault(item, []).append(text)
        self.judged.update(items)
        for item in (item for item in items if item in self.pending):
            print(f"OPEN {name}: {item}: {self.pending[item]}")
            for text in items[item][:20]:
                print(f"  {text}")
        failing = [text for item, texts in items.items() if item not in self.pending for text in texts]
        if failing:
            self.failed += 1
            print(f"FAIL {name}: {len(failing)} finding(s)")
            for failure in failing[:20]:
                print(f"  {failure}")
            if len(failing) > 20:
                print(f"  ... and {len(failing) - 20} more")
        elif items:
            self.opened += 1
        else:
            self.passed += 1
            print(f"PASS {name}{': ' + detail if detail else ''}")

    def close(self):
        """A pending row under which nothing failed is stale, and fails the run until it is removed."""
        for item in sorted(set(self.pending) - self.judged):
            self.failed += 1
            print(f"FAIL pending {self.owner} {item}: nothing fails under this row, so it must be removed")
        if self.opened:
            print(f"{self.opened} open in the pending list")
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0


def check_utilization(design, masters, settings, outline):
    cells = macros = 0.0
    unknown = []
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if master is None:
            unknown.append(f"{name}: master {component['master']} is in no LEF")
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macros += area
        elif master["class"] == "CORE":
            cells += area
    l_area = outline.area / design.dbu ** 2
    utilization = (cells + macros) / l_area
    target = float(settings["core_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    failures = unknown[:]
    if abs(utilization - target) > tolerance:
        failures.append(f"utilization over the L is {100 * utilization:.2f}%, not {100 * target:.0f}% +/- {100 * tolerance:.0f}")
    return failures, f"{100 * utilization:.2f}% ({cells:.1f} um2 of cells and {macros:.1f} um2 of macros over {l_area:.1f} um2)"


def check_notch(design, masters, sites, outline):
    failures = []
    notch = outline.notch
    for name in design.components:
        if design.components[name]["x"] is not None and overlaps(component_box(design, masters, name), notch):
            failures.append(f"cell {name} lies in the notch")
    for row in design.rows:
        width, height = (round(size * design.dbu) for size in sites[row["site"]])
        box = (row["x"], row["y"], row["x"] + (row["count_x"] - 1) * row["step_x"] + width,
               row["y"] + (row["count_y"] - 1) * row["step_y"] + height)
        if overlaps(box, notch):
            failures.append(f"row {row['name']} reaches into the notch")
    for net, layer, x1, y1, x2, y2, kind in design.special:
        if kind == "via" and notch[0] < x1 < notch[2] and notch[1] < y1 < notch[3] or kind != "via" and overlaps((x1, y1, x2, y2), notch):
            failures.append(f"{net} {kind} on {layer} at ({design.um(x1):.3f}, {design.um(y1):.3f}) lies in the notch")
    for net, layer, x1, y1, x2, y2, kind in design.wires:
        if kind == "via" and notch[0] < x1 < notch[2] and notch[1] < y1 < notch[3] or kind != "via" and overlaps((x1, y1, x2, y2), notch):
            failures.append(f"net {net} {kind} on {layer} lies in the notch")
    for name, pin in design.pins.items():
        if pin["rect"] is not None and pin["x"] is not None and overlaps(pin_box(pin), notch):
            failures.append(f"pin {name} lies in the notch")
    detail = (f"{len(design.components)} cells, {len(design.rows)} rows, {len(design.special)} supply shapes, "
              f"{len(design.wires)} signal shapes and {len(design.pins)} pins kept out of it")
    return failures, detail


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match[1]) if match else None


def check_pins(design, outline, macro_top):
    failures = []
    xmin, ymin, xmax, ymax = outline.box
    notch_x, notch_y = outline.notch[0], outline.notch[1]
    middle = (ymin + ymax) / 2
    tolerance = design.dbu // 2
    west = {}
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != "M9":
                failures.append(f"supply pin {name} is on {pin['layer']}, not M9")
            continue
        if pin["x"] is None or pin["rect"] is None:
            failures.append(f"{name} is not placed")
            continue
        box = pin_box(pin)
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        number = layer_number(pin["layer"])
        if number is None or number > 7:
            failures.append(f"{name} is on {pin['layer']}, above M7")
        port = re.sub(r"\[\d+\]$", "", name)
        on_west = box[0] <= xmin + tolerance
        on_east = box[2] >= xmax - tolerance
        on_notch_south = abs(box[1] - notch_y) <= tolerance and notch_x <= centre_x <= xmax and box[3] <= notch_y + 2 * design.dbu
        on_notch_west = abs(box[0] - notch_x) <= tolerance and notch_y <= centre_y <= ymax and box[2] <= notch_x + 2 * design.dbu
        if port in ("clk", "rst_n", "bb_valid", "bb_cfg", "bb_data", "st_valid", "st_data", "scan_en", "scan_in", "scan_out"):
            if not on_west:
                failures.append(f"{name} is not on the west edge")
            elif box[1] < macro_top:
                failures.append(f"{name} sits beside the table row, at y = {design.um(centre_y):.3f}")
            west[name] = centre_y
            if port == "clk" and abs(centre_y - middle) > design.dbu:
                failures.append(f"clk is at y = {design.um(centre_y):.3f}, not in the middle of the west edge ({design.um(middle):.3f})")
        elif port == "am_main_code":
            if not (on_east and (notch_y + ymin) / 2 <= centre_y <= notch_y):
                failures.append(f"{name} is not on the east edge in the upper half below the notch")
        elif port == "am_peak_code":
            if not (on_east and ymin <= centre_y <= (notch_y + ymin) / 2):
                failures.append(f"{name} is not on the east edge in the lower half below the notch")
        elif port == "pm_main_code":
            if not on_notch_south:
                failures.append(f"{name} is not on the south inner edge of the notch")
        elif port == "pm_peak_code":
            if not on_notch_west:
                failures.append(f"{name} is not on the west inner edge of the notch")
        else:
            failures.append(f"{name} has no side in the floorplan")
    status = [y for name, y in west.items() if name.startswith("st_")]
    others = [y for name, y in west.items() if not name.startswith("st_")]
    if status and others and max(status) > min(others):
        failures.append("st_* are not the lowest pins of the west edge, just above the table row")
    return failures


def check_macros(design, masters, settings, outline):
    failures = []
    macros = sorted((component_box(design, masters, name), name) for name, component in design.components.items()
                    if masters[component["master"]]["class"] == "BLOCK")
    if not macros:
        return ["no macro found"], "", 0
    xmin, ymin, _, _ = outline.box
    channel = round(float(settings["table_channel"]) * design.dbu)
    # macros sit on the core, a margin inside the die, snapped to the pin tracks
    margin = round((float(settings["core_margin"]) + 0.1) * design.dbu)
    for index, (box, name) in enumerate(macros):
        orient = design.components[name]["orient"]
        if orient not in ("N", "FN"):
            failures.append(f"{name} is placed {orient}, not R0 or MY")
        if box[1] - ymin > margin:
            failures.append(f"{name} is not on the south edge (y = {design.um(box[1]):.3f})")
        expected = "FN" if index % 2 == 0 else "N"
        if orient != expected:
            failures.append(f"{name} is {orient}, but the pair needs {expected} so that its pins face the channel")
        branch = "peak" if index < len(macros) // 2 else "main"
        if branch not in name:
            failures.append(f"{name} stands where a {branch} table belongs")
        if index > 0 and box[0] < macros[index - 1][0][2]:
            failures.append(f"{name} overlaps {macros[index - 1][1]}")
        if index % 2 == 1 and box[0] - macros[index - 1][0][2] != channel:
            failures.append(f"the channel before {name} is {design.um(box[0] - macros[index - 1][0][2]):.3f} um")
    if macros[0][0][0] - xmin > margin:
        failures.append(f"the table row starts at x = {design.um(macros[0][0][0]):.3f}, not at the west edge")
    return failures, "eight tables, R0 and MY pairs along the south edge", max(box[3] for box, _ in macros)


def output_registers(design, masters, port):
    """The flops behind the pins of a bus, through buffers and inverters, with those buffers."""
    net_of = {}
    for net, connections in design.nets.items():
        for connection in connections:
            net_of[connection] = net
    registers, buffers, failures = [], [], []
    names = [name for name in design.pins if re.fullmatch(rf"{port}\[\d+\]", name)]
    if not names:
        failures.append(f"no {port} pin found")
    for name in names:
        net = net_of.get(("PIN", name))
        for _ in range(8):
            drivers = [component for component, pin in design.nets.get(net, []) if component != "PIN"
                       and masters[design.components[component]["master"]]["pins"].get(pin) == "OUTPUT"]
            if len(drivers) != 1:
                failures.append(f"{name} has {len(drivers)} drivers on net {net}")
                break
            master = design.components[drivers[0]]["master"]
            if FLOP.match(master):
                registers.append(drivers[0])
                break
            if not BUFFER.match(master):
                failures.append(f"{name} is driven by {drivers[0]} ({master}), not by a register")
                break
            buffers.append(drivers[0])
            net = net_of.get((drivers[0], "A"))
        else:
            failures.append(f"{name} reaches no register through eight buffers")
    return registers, buffers, failures


def check_east_column(design, masters, settings, outline, narrowing=0.0):
    failures = []
    _, ymin, xmax, _ = outline.box
    xmax -= round(narrowing * design.dbu)
    notch_x, notch_y = outline.notch[0], outline.notch[1]
    tables = [(component_box(design, masters, name), name) for name, component in design.components.items()
              if masters[component["master"]]["class"] == "BLOCK"]
    main_tables = [box for box, name in tables if "main" in name]
    if not main_tables:
        return ["no main table found, so the band above the main pairs is unknown"], ""
    row_end = max(box[2] for box, _ in tables)
    table_top = max(box[3] for box, _ in tables)
    halo_x, halo_y = (float(value) for value in settings["macro_halo"].split())
    margin = float(settings["core_margin"])
    density = float(settings["region_density"])

    def area(names):
        return sum(masters[design.components[name]["master"]]["size"][0]
                   * masters[design.components[name]["master"]]["size"][1] for name in names)

    lines = {branch: [name for name in design.components if name.startswith(f"{branch}_amp_line.")]
             for branch in ("main", "peak")}
    for branch, names in lines.items():
        if not names:
            failures.append(f"no {branch}_amp_line cell found")
    outputs = []
    for port in ("am_main_code", "am_peak_code"):
        registers, buffers, faults = output_registers(design, masters, port)
        outputs += registers + buffers
        failures += faults
    phase_registers, phase_buffers, faults = output_registers(design, masters, "pm_main_code")
    failures += faults
    if failures:
        return failures, ""

    # column rows
    column = design.um(xmax - row_end)
    height = design.um(notch_y - ymin) - 2 * margin
    column_area = max(0.0, column - halo_x - margin) * height

    # band above the main pairs, under the notch
    band_west = max(notch_x, min(box[0] for box in main_tables))
    band_bottom = table_top + halo_y * design.dbu
    band_top = notch_y - margin * design.dbu
    band = design.um(row_end - band_west) * design.um(band_top - band_bottom)

    def in_band(name):
        x1, y1, x2, y2 = component_box(design, masters, name)
        return band_west <= (x1 + x2) / 2 <= row_end and band_bottom <= (y1 + y2) / 2 <= band_top

    # main phase outputs count where they were placed, and both lines may use what they leave
    phase_area = area([name for name in phase_registers + phase_buffers if in_band(name)])
    free = column_area + max(0.0, band - phase_area)
    capacity = density * free
    demand = area(lines["main"]) + area(lines["peak"]) + area(outputs)
    if free <= 0:
        return [f"the east column ({column:.2f} um wide) and the band above the main pairs leave no area"], ""
    share = demand / free
    figures = (f"{column:.2f} um column of {column_area:.1f} um2 and {band:.1f} um2 band less {phase_area:.1f} um2 "
               f"of main phase outputs hold {capacity:.1f} um2 at {100 * density:.0f}%, against {demand:.1f} um2 of "
               f"amplitude lines and output registers ({100 * share:.1f}% of the free area)")
    if demand > capacity:
        failures.append(f"the amplitude cells do not fit the east column and band: {figures}")
    return failures, figures


def check_layers(design, settings):
    failures = []
    top = settings.get("top_signal_layer")
    signal = settings.get("signal_layers", "")
    if top != "M7":
        failures.append(f"top_signal_layer is {top}, not M7")
    if not signal.endswith("-M7"):
        failures.append(f"signal_layers is {signal}, which does not end at M7")
    for net, layer, *_ in design.wires:
        number = layer_number(layer)
        if number is not None and number > 7:
            failures.append(f"net {net} is routed on {layer}")
    return failures


def check_scan(design, masters, settings):
    failures = []
    scan = re.compile(settings["scan_flop_pattern"])
    sync = re.compile(settings["sync_flop_pattern"])
    count = int(settings["scan_chain_count"])
    net_of = {}
    for net, connections in design.nets.items():
        for connection in connections:
            net_of[connection] = net

    def direction(component, pin):
        return masters[design.components[component]["master"]]["pins"].get(pin)

    def master(component):
        return design.components[component]["master"]

    def driver(net):
        for component, pin in design.nets.get(net, []):
            if component != "PIN" and direction(component, pin) == "OUTPUT":
                return component
        return None

    def output_net(component):
        for pin, way in masters[master(component)]["pins"].items():
            if way == "OUTPUT":
                return net_of.get((component, pin))
        return None

    flops = [name for name, component in design.components.items() if FLOP.match(component["master"])]
    syncs = [name for name in flops if sync.match(master(name))]
    scans = [name for name in flops if scan.match(master(name))]
    others = [name for name in flops if name not in syncs and name not in scans]
    failures += [f"{name} ({master(name)}) is neither a scan flop nor a synchronizer flop" for name in others]
    if len(syncs) != 3:
        failures.append(f"found {len(syncs)} synchronizer flops, expected 3")

    def follows_synchronizer(flop):
        net = net_of.get((flop, "D"))
        for _ in range(8):
            source = driver(net)
            if source is None:
                return False
            if sync.match(master(source)):
                return True
            if not BUFFER.match(master(source)):
                return False
            net = net_of.get((source, "A"))
        return False

    def next_stage(net, end):
        """The scan flops and the end port reached from a net, through buffers and inverters."""
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop(0)
            if current is None or current in seen:
                continue
            seen.add(current)
            for component, pin in design.nets.get(current, []):
                if component == "PIN":
                    if pin == end:
                        found.append("END")
                elif pin == "SI" and scan.match(master(component)):
                    found.append(component)
                elif BUFFER.match(master(component)) and direction(component, pin) == "INPUT":
                    queue.append(output_net(component))
        return found

    lengths = []
    chained = set()
    for chain in range(count):
        start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net = net_of.get(("PIN", start))
        if net is None:
            failures.append(f"{start} drives nothing")
            continue
        flops_in_chain = []
        while True:
            found = next_stage(net, end)
            if found == ["END"]:
                break
            if len(found) != 1:
                failures.append(f"chain {chain} branches or stops after {len(flops_in_chain)} flops: {found[:4]}")
                flops_in_chain = None
                break
            flop = found[0]
            if flop in chained:
                failures.append(f"chain {chain} passes {flop} a second time")
                flops_in_chain = None
                break
            chained.add(flop)
            flops_in_chain.append(flop)
            net = net_of.get((flop, "QN"))
        if flops_in_chain is None:
            continue
        if not flops_in_chain:
            failures.append(f"chain {chain} holds no flop")
            continue
        if follows_synchronizer(flops_in_chain[-1]):
            failures.append(f"chain {chain} ends on {flops_in_chain[-1]}, which takes a synchronizer output")
        lengths.append(len(flops_in_chain))
    missing = [name for name in scans if name not in chained]
    if missing:
        failures.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    if len(lengths) == count and max(lengths) - min(lengths) > 1:
        failures.append(f"chains hold {min(lengths)} to {max(lengths)} flops, more than one apart")
    detail = f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops" if lengths else ""
    return failures, detail


def main():
    parser = argparse.ArgumentParser(description="Holds the floorplan and the placed design to the floorplan and scan targets.")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placement stage")
    parser.add_argument("--config", required=True, help="flow settings (flow/config.tcl)")
    parser.add_argument("--pending", default="signoff/pending", help="open items that fail without failing the run")
    parser.add_argument("--narrow-column", type=float, default=0.0, metavar="UM",
                        help="judge the east column as if the east edge stood UM further west")
    arguments = parser.parse_args()
    if arguments.narrow_column < 0:
        parser.error("--narrow-column takes a width of zero or more")

    try:
        report = Report("check_floorplan", read_pending(arguments.pending, "check_floorplan"))
        settings = read_settings(arguments.config)
        platform = Path(os.environ.get("PLATFORM_DIR") or Path(os.environ["FLOW_HOME"]) / "platforms/asap7")
        lefs = [platform / f"lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in settings["lef_flavours"].split()]
        lefs.append(platform / f"lef/{settings['sram_master']}.lef")
        masters = read_lef(lefs)
        sites = read_sites([platform / "lef/asap7_tech_1x_201209.lef", *lefs])
        floorplan = Def(arguments.floorplan)
        placed = Def(arguments.placed)
        outline = Outline(placed, settings)
        if Outline(floorplan, settings).box != outline.box:
            raise ParseError("the floorplan and the placed design have different outlines")
    except (ParseError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    report.run("utilization at the floorplan", check_utilization, floorplan, masters, settings, outline)
    report.run("notch", check_notch, placed, masters, sites, outline)
    macros = report.run("macros", check_macros, placed, masters, settings, outline)
    if macros is not None:
        report.run("pins", lambda: (check_pins(placed, outline, macros[2]), f"{len(placed.pins)} pins on their sides"))
    else:
        report.check("pins", ["the table row was not found, so the pins beside it were not judged"])
    report.run("east column", check_east_column, placed, masters, settings, outline, arguments.narrow_column)
    report.run("routing layers", lambda: (check_layers(placed, settings), "signals end at M7"))
    report.run("scan chains", check_scan, placed, masters, settings)
    return report.close()


if __name__ == "__main__":
    sys.exit(main())

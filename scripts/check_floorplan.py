#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_rules as rules  # noqa: E402
from gated_flops import UsedSparesError, read_used_spares  # noqa: E402

SECTIONS = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "BLOCKAGES", "REGIONS", "GROUPS",
            "SCANCHAINS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "STYLES", "PINPROPERTIES"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
          "TECHNOLOGY", "HISTORY"}
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|INV|HB)")
REPEATER = re.compile(r"^(BUF|HB)")
OUTPUT_BUSES = ("am_main_code", "am_peak_code", "pm_main_code", "pm_peak_code", "st_data", "st_valid")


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
    """Masters with their size, class, pin directions and the pin and obstruction boxes of
    each layer, in um from the master's origin."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": None, "pins": {}, "shapes": []}
                layer = None
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = None
                layer = None
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "OBS":
                layer = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer is not None:
                values = [float(word) for word in words[1:] if word != ";" and re.fullmatch(r"-?[\d.]+", word)]
                masters[name]["shapes"].append((layer, *values[-4:]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_technology(path):
    """Direction and width of each routing layer, and the boxes of each fixed via, in um."""
    layers, vias = {}, {}
    layer = via = rule = None
    via_layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if rule is not None:
            if words == ["END", rule]:
                rule = None
        elif words[0] in ("VIARULE", "PROPERTYDEFINITIONS", "NONDEFAULTRULE", "SITE", "MACRO"):
            rule = words[1] if len(words) > 1 else words[0]
        elif words[0] == "LAYER" and via is None:
            layer = words[1]
            layers[layer] = {"type": None, "direction": None, "width": None}
        elif words[0] == "VIA" and len(words) > 1:
            via = words[1]
            vias[via] = []
        elif words[0] == "END" and len(words) > 1 and words[1] in (layer, via):
            layer = via = None
        elif via is not None and words[0] == "LAYER":
            via_layer = words[1]
        elif via is not None and words[0] == "RECT":
            vias[via].append((via_layer, *(float(value) for value in words[1:5])))
        elif layer is not None:
            fields = layers[layer]
            if words[0] == "TYPE" and fields["type"] is None:
                fields["type"] = words[1]
            elif words[0] == "DIRECTION" and fields["direction"] is None:
                fields["direction"] = words[1]
            elif words[0] == "WIDTH" and len(words) == 2 and fields["width"] is None:
                fields["width"] = float(words[1])
    return {name: fields for name, fields in layers.items() if fields["type"] == "ROUTING"}, vias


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


def via_shapes(words):
    """Metal and cut boxes of a DEF via, as (layer, x1, y1, x2, y2) around its origin, from its
    rectangles or from the cut array of its via rule."""
    shapes = []
    rule = {}
    index = 0
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        key = words[index + 1]
        if key in ("RECT", "POLYGON"):
            points, used = points_of(words[index + 3:])
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            shapes.append((words[index + 2], min(xs), min(ys), max(xs), max(ys)))
            index += 3 + used
            continue
        values = []
        for word in words[index + 2:]:
            if word == "+":
                break
            values.append(word)
        rule[key] = values
        index += 2 + len(values)
    if "LAYERS" in rule:
        bottom, cut, top = rule["LAYERS"]
        cut_x, cut_y = (int(value) for value in rule["CUTSIZE"])
        space_x, space_y = (int(value) for value in rule["CUTSPACING"])
        rows, columns = (int(value) for value in rule.get("ROWCOL", (1, 1)))
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in rule["ENCLOSURE"])
        origin_x, origin_y = (int(value) for value in rule.get("ORIGIN", (0, 0)))
        offsets = [int(value) for value in rule.get("OFFSET", (0, 0, 0, 0))]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        for layer, enclose_x, enclose_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, *offsets[:2]),
                                                            (cut, 0, 0, 0, 0), (top, top_x, top_y, *offsets[2:])):
            x, y = origin_x + shift_x, origin_y + shift_y
            shapes.append((layer, round(x - half_x - enclose_x), round(y - half_y - enclose_y),
                           round(x + half_x + enclose_x), round(y + half_y + enclose_y)))
    return shapes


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
        self.tracks = {}
        self.vias = {}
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
            elif keyword == "TRACKS":
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                for layer in words[words.index("LAYER") + 1:]:
                    self.tracks.setdefault(layer, {}).setdefault(words[1], set()).update(
                        range(start, start + count * step, step))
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
        elif section == "VIAS":
            self.vias[words[1]] = via_shapes(words[2:])
        # blockages, regions, groups and properties are not judged here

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


def center(design, masters, name):
    x1, y1, x2, y2 = component_box(design, masters, name)
    return (x1 + x2) / 2, (y1 + y2) / 2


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
            if detail:
                print(f"  figures: {detail}")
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


def output_registers(design, masters, port, logic=False):
    """The flops behind the pins of a bus, through buffers and inverters, with those buffers.
    With logic, a pin driven by other logic counts that cell in place of a register."""
    net_of = {}
    for net, connections in design.nets.items():
        for connection in connections:
            net_of[connection] = net
    registers, buffers, failures = [], [], []
    names = [name for name in design.pins if re.fullmatch(rf"{port}(\[\d+\])?", name)]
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
            if not BUFFER.match(master) and logic:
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


def walk_chains(design, masters, settings):
    """Follows every chain from its scan_in to its scan_out: (failures, the flops of each whole chain,
    chained flops)."""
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

    chains = []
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
        chains.append(flops_in_chain)
    return failures, chains, chained


def check_scan(design, masters, settings):
    scan = re.compile(settings["scan_flop_pattern"])
    sync = re.compile(settings["sync_flop_pattern"])
    count = int(settings["scan_chain_count"])
    flops = [name for name, component in design.components.items() if FLOP.match(component["master"])]
    syncs = [name for name in flops if sync.match(design.components[name]["master"])]
    scans = [name for name in flops if scan.match(design.components[name]["master"])]
    others = [name for name in flops if name not in syncs and name not in scans]
    failures = [f"{name} ({design.components[name]['master']}) is neither a scan flop nor a synchronizer flop"
                for name in others]
    if len(syncs) != 3:
        failures.append(f"found {len(syncs)} synchronizer flops, expected 3")
    walked, chains, chained = walk_chains(design, masters, settings)
    lengths = [len(chain) for chain in chains]
    failures += walked
    missing = [name for name in scans if name not in chained]
    if missing:
        failures.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    if len(lengths) == count and max(lengths) - min(lengths) > 1:
        spares = [sum(1 for flop in chain if rules.SPARE_NAME.match(flop)) for chain in chains]
        others = [length - spare for length, spare in zip(lengths, spares)]
        failures.append(f"chains hold {min(lengths)} to {max(lengths)} flops, more than one apart, with {min(spares)} to "
                        f"{max(spares)} spare flops each ({min(others)} to {max(others)} flops without them)")
    detail = f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops" if lengths else ""
    return failures, detail


# A track beside a group counts as free when it is clear over the group's length along its
# layer and 1 um past each end, anywhere within the group's box widened by 2 um. A wire of a fix
# can jog that far to its pin, and it needs the stretch to pass the group and leave it.
TRACK_LAYERS = ("M2", "M3", "M4")
TRACK_WINDOW_UM = 2.0
TRACK_OVERHANG_UM = 1.0
# A fix that puts a two-input spare gate into the logic brings two inputs into the group and
# takes one output out, and each of the three wires needs a track of its own. The rule binds M3
# and M4, where those wires run. M2 carries the rails' neighbours and the flops' own straps, so
# a fix reaches a pin there with a short hop, and its free tracks are reported without a bound.
MIN_FREE_TRACKS = 3
BOUND_LAYERS = ("M3", "M4")


class Netlist:
    """Connections of a DEF by pin, with the pin directions of the masters."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, connections in design.nets.items():
            for connection in connections:
                self.net_of[connection] = net

    def master(self, component):
        return self.design.components[component]["master"]

    def direction(self, component, pin):
        if component == "PIN":
            port = self.design.pins.get(pin) or {}
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port.get("direction"))
        master = self.masters.get(self.master(component))
        return master["pins"].get(pin) if master else None

    def drivers(self, net):
        return [connection for connection in self.design.nets.get(net, []) if self.direction(*connection) == "OUTPUT"]

    def output_net(self, component):
        for pin, way in self.masters[self.master(component)]["pins"].items():
            if way == "OUTPUT":
                return self.net_of.get((component, pin))
        return None

    def fanout(self, net, through=REPEATER):
        """Nets reached from a net through buffers, and the other loads met on the way."""
        nets, loads = set(), []
        queue = [net]
        while queue:
            current = queue.pop()
            if current is None or current in nets:
                continue
            nets.add(current)
            for component, pin in self.design.nets.get(current, []):
                if self.direction(component, pin) != "INPUT":
                    continue
                if component != "PIN" and through.match(self.master(component)):
                    queue.append(self.output_net(component))
                else:
                    loads.append((component, pin))
        return nets, loads

    def source(self, net, through=REPEATER):
        """The nets from a net back through buffers to the first other driver."""
        path = []
        while net is not None and net not in path:
            path.append(net)
            drivers = self.drivers(net)
            if len(drivers) != 1 or drivers[0][0] == "PIN" or not through.match(self.master(drivers[0][0])):
                break
            net = self.net_of.get((drivers[0][0], "A"))
        return path

    def origin(self, net):
        """The nets from a net back through buffers and inverters, as (net, inverted) pairs."""
        path, inverted = [], False
        while net is not None and net not in (found for found, _ in path):
            path.append((net, inverted))
            drivers = self.drivers(net)
            if len(drivers) != 1 or drivers[0][0] == "PIN" or not BUFFER.match(self.master(drivers[0][0])):
                break
            inverted ^= self.master(drivers[0][0]).startswith("INV")
            net = self.net_of.get((drivers[0][0], "A"))
        return path


class Spares:
    """The spare groups, gates and enable cells of a layout, found by name."""

    def __init__(self, design):
        self.groups, self.gates, self.enables, self.strays = {}, {}, {}, []
        for name in design.components:
            cell = rules.SPARE_NAME.match(name)
            gate = rules.GATE_NAME.match(name)
            enable = rules.ENABLE_NAME.match(name)
            if cell:
                self.groups.setdefault(cell[1], {})[f"{cell[2]}_{cell[3]}"] = name
            elif gate:
                self.gates[gate[1]] = name
            elif enable:
                self.enables[enable[1]] = name
            elif name.startswith("spare_"):
                self.strays.append(name)

    def cells(self):
        return ([name for group in self.groups.values() for name in group.values()] + list(self.gates.values())
                + list(self.enables.values()))

    def boxes(self, design, masters, number):
        """Cell boxes of a group in um."""
        return [tuple(design.um(value) for value in component_box(design, masters, name))
                for name in self.groups[number].values() if design.components[name]["x"] is not None]


def check_spare_groups(design, spares):
    failures = [f"{name} carries a spare name but belongs to no group or gate" for name in spares.strays]
    numbers = sorted(spares.groups, key=int)
    count = int(numbers[-1]) + 1 if numbers else 0
    for number in numbers:
        if number != f"{int(number):02d}":
            failures.append(f"group {number} is not numbered with two digits")
    missing = [f"{index:02d}" for index in range(count) if f"{index:02d}" not in spares.groups]
    if missing:
        failures.append(f"groups {', '.join(missing)} are missing from 00 to {count - 1:02d}")
    if len(numbers) < 2 or len(numbers) % 2:
        failures.append(f"found {len(numbers)} groups, but the gates need an even count of at least 2")

    expected = rules.masters_of_group()
    for number in numbers:
        group = spares.groups[number]
        for cell, master in expected.items():
            name = f"spare_{number}_{cell}"
            if cell not in group:
                failures.append(f"group {number} lacks {name} ({master})")
            elif design.components[name]["master"] != master:
                failures.append(f"{name} is {design.components[name]['master']}, not {master}")
        failures += [f"{group[cell]} is no cell of a group" for cell in sorted(set(group) - set(expected))]

    gates = sorted(spares.gates, key=int)
    wanted = [f"{index:02d}" for index in range(len(numbers) // 2)]
    if gates != wanted:
        failures.append(f"spare gates {', '.join(gates) or 'none'} stand where {len(wanted)} gates, "
                        f"{wanted[0] if wanted else '00'} to {wanted[-1] if wanted else '00'}, belong")
    for number in gates:
        name = spares.gates[number]
        if design.components[name]["master"] != rules.GATE_MASTER:
            failures.append(f"{name} is {design.components[name]['master']}, not {rules.GATE_MASTER}")

    # one enable cell a gate
    for number in gates:
        if number not in spares.enables:
            failures.append(f"{spares.gates[number]} has no enable cell {rules.enable_name(int(number))}")
    for number, name in sorted(spares.enables.items()):
        if number not in spares.gates:
            failures.append(f"{name} stands without its gate {rules.gate_name(int(number))}")
        if design.components[name]["master"] != rules.ENABLE_MASTER:
            failures.append(f"{name} is {design.components[name]['master']}, not {rules.ENABLE_MASTER}")
    return failures, (f"{len(numbers)} groups of {len(expected)} cells, {len(gates)} spare gates "
                      f"and {len(spares.enables)} enable cells")


def check_spare_ties(design, masters, settings, spares, final, used=frozenset()):
    """The wiring of the spares. A used spare is excused from the rules that keep a spare at rest
    (tied inputs, open outputs, the flop's TIEHI and the OR of the pair's QN). The third result
    holds the used spares that still meet those rules, which the fix left as they were."""
    failures = []
    excused = set()
    netlist = Netlist(design, masters)
    net_of = netlist.net_of
    scan_enable, _ = netlist.fanout(net_of.get(("PIN", "scan_en")))
    clock_port = net_of.get(("PIN", "clk"))
    clock, _ = netlist.fanout(clock_port)
    if final:
        # a gate on the port net would be outside the tree
        clock.discard(clock_port)
    _, _, chained = walk_chains(design, masters, settings)

    def on(name, pin):
        return net_of.get((name, pin))

    def at_rest(text, *cells):
        # a finding of a rule that a fix lifts, when every cell it concerns is used
        excused.update(cells)
        if not all(cell in used for cell in cells):
            failures.append(text)

    # logic and ties of each group
    kinds = {cell: cell.rsplit("_", 1)[0] for cell in rules.masters_of_group()}
    for number, group in sorted(spares.groups.items()):
        low = on(group.get("tielo_0"), rules.TIE_OUTPUT["tielo"])
        high = on(group.get("tiehi_0"), rules.TIE_OUTPUT["tiehi"])
        for cell, name in sorted(group.items()):
            kind = kinds.get(cell)
            for pin in rules.TIED_LOW.get(kind, ()):
                if low is None or on(name, pin) != low:
                    at_rest(f"{name} {pin} is on {on(name, pin) or 'no net'}, not on the TIELO net of group {number}", name)
            for pin in rules.TIED_HIGH.get(kind, ()):
                if high is None or on(name, pin) != high:
                    at_rest(f"{name} {pin} is on {on(name, pin) or 'no net'}, not on the TIEHI net of group {number}", name)
            if kind in rules.TIED_LOW:
                for pin, way in masters[design.components[name]["master"]]["pins"].items():
                    net = on(name, pin)
                    if way == "OUTPUT" and net is not None and len(design.nets[net]) > 1:
                        at_rest(f"{name} {pin} drives net {net}", name)
            # a used tie is changed once its net reaches a pin outside its group
            if kind in rules.TIE_OUTPUT and name in used:
                net = on(name, rules.TIE_OUTPUT[kind])
                members = set(group.values())
                if net is None or any(component not in members for component, _ in design.nets.get(net, [])):
                    excused.add(name)

        # the flop
        flop = group.get("flop_0")
        if flop is None:
            continue
        if on(flop, "SE") not in scan_enable:
            failures.append(f"{flop} SE is on {on(flop, 'SE') or 'no net'}, outside the scan_en tree")
        if not netlist.drivers(on(flop, "SI")):
            failures.append(f"{flop} SI is not driven")
        elif flop not in chained:
            failures.append(f"{flop} is on no scan chain from scan_in to scan_out")

    # Each gate clocks the flops of its pair, enabled by the OR of their QN. Two groups count as
    # neighbours within twice the far radius, the farthest apart that the registers they serve
    # can meet.
    clocked = {}
    spans = []
    for number, gate in sorted(spares.gates.items()):
        if on(gate, "CLK") not in clock:
            where = "the clock tree" if final else "the clock"
            failures.append(f"{gate} CLK is on {on(gate, 'CLK') or 'no net'}, not on {where}")
        if on(gate, "SE") not in scan_enable:
            failures.append(f"{gate} SE is on {on(gate, 'SE') or 'no net'}, outside the scan_en tree")
        _, loads = netlist.fanout(on(gate, "GCLK"))
        pair = sorted((rules.SPARE_NAME.match(name)[1], name) for name, pin in loads
                      if pin == "CLK" and name != "PIN" and rules.SPARE_NAME.match(name)
                      and rules.SPARE_NAME.match(name)[2] == "flop")
        others = [f"{name}/{pin}" for name, pin in loads if (name, pin) not in {(flop, "CLK") for _, flop in pair}]
        if others:
            failures.append(f"{gate} GCLK also drives {', '.join(others[:4])}")
        for _, flop in pair:
            clocked.setdefault(flop, []).append(gate)
        if len(pair) != 2:
            failures.append(f"{gate} GCLK clocks {len(pair)} spare flops, not the two of a pair")
        else:
            (x1, y1), (x2, y2) = (center(design, masters, flop) for _, flop in pair)
            span = design.um(abs(x1 - x2) + abs(y1 - y2))
            spans.append((span, gate))
            if span > rules.MAX_PAIR_UM:
                failures.append(f"{gate} pairs groups {pair[0][0]} and {pair[1][0]}, whose flops are {span:.1f} um apart, "
                                f"over {rules.MAX_PAIR_UM:.0f} um")
        for _, flop in pair:
            if flop in used and gate not in used:
                failures.append(f"{flop} is on the list of used spares, but its gate {gate} is not")

        # the enable cell
        enable = spares.enables.get(number)
        if enable is None:
            at_rest(f"{gate} ENA is on {on(gate, 'ENA') or 'no net'}, with no enable cell to drive it", gate)
            continue
        output = on(enable, "Y")
        _, loads = netlist.fanout(output)
        if output != rules.enable_net(int(number)) or loads != [(gate, "ENA")]:
            reached = ", ".join(f"{name}/{pin}" for name, pin in loads[:4]) or "nothing"
            at_rest(f"{enable} Y is on {output or 'no net'} and drives {reached}, "
                    f"not {gate} ENA alone on {rules.enable_net(int(number))}", enable, gate)
        # The pair's first flop is the lower group, which holds the gate. Repair may buffer a
        # long QN net, so an input may reach its QN through buffers or an even run of inverters.
        for pin, (_, flop) in zip(("A", "B"), pair if len(pair) == 2 else ()):
            qn = on(flop, "QN")
            named = rules.flop_net(int(rules.SPARE_NAME.match(flop)[1]))
            if qn is None or qn != named or (qn, False) not in netlist.origin(on(enable, pin)):
                at_rest(f"{enable} {pin} is on {on(enable, pin) or 'no net'}, not on the QN net of {flop}", enable, gate)
            # a used flop is changed once its QN reaches more than its chain and its enable cell
            if flop in used:
                _, reached = netlist.fanout(qn)
                if any(load_pin != "SI" and load not in ("PIN", enable) for load, load_pin in reached):
                    excused.add(flop)
    for number, group in sorted(spares.groups.items()):
        flop = group.get("flop_0")
        if flop is not None and len(clocked.get(flop, [])) != 1:
            source = [name for name, _ in netlist.drivers(on(flop, "CLK"))]
            failures.append(f"{flop} CLK is clocked by {len(clocked.get(flop, []))} spare gates "
                            f"(net {on(flop, 'CLK') or 'none'}, driven by {', '.join(source) or 'nothing'})")
    stage = "the clock tree" if final else "the clock"
    widest = f", pairs at most {max(spans)[0]:.1f} um apart ({max(spans)[1]})" if spans else ""
    detail = (f"logic inputs on their TIELO, flop D on their TIEHI, {len(spares.gates)} gates on {stage} "
              f"and scan_en, each clocking its pair and enabled by an OR of the pair's two QN{widest}")
    if used:
        detail += f"; used spares ({len(used)}) held to the clock, scan_en and chain rules alone"
    unchanged = sorted(name for name in used if name not in excused)
    return failures, detail, unchanged


def check_spare_placement(design, masters, settings, outline, spares):
    failures = []
    dbu = design.dbu
    rows = {}
    for row in design.rows:
        rows.setdefault(row["y"], []).append(row)
    flipped = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}

    outputs = []
    for port in OUTPUT_BUSES:
        if not any(re.fullmatch(rf"{port}(\[\d+\])?", name) for name in design.pins):
            continue
        # st_valid leaves through logic, whose cell is kept clear like a register
        registers, _, faults = output_registers(design, masters, port, logic=True)
        failures += faults
        outputs += registers
    keepout = round(rules.OUTPUT_KEEPOUT_UM * dbu)
    halo_x, halo_y = (round(float(value) * dbu) for value in settings["macro_halo"].split())
    halos = [(name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y))
             for name, box in ((name, component_box(design, masters, name)) for name, component in design.components.items()
                               if masters[component["master"]]["class"] == "BLOCK")]
    output_boxes = [(name, component_box(design, masters, name)) for name in outputs]

    nearest = None
    for name in spares.cells():
        component = design.components[name]
        if component["status"] != "FIXED":
            failures.append(f"{name} is {component['status'] or 'without a status'}, not FIXED")
        if component["x"] is None:
            continue
        box = component_box(design, masters, name)
        on_row = [row for row in rows.get(box[1], []) if row["x"] <= box[0]
                  and box[2] <= row["x"] + row["count_x"] * row["step_x"] and (box[0] - row["x"]) % row["step_x"] == 0]
        if not on_row:
            failures.append(f"{name} at ({design.um(box[0]):.3f}, {design.um(box[1]):.3f}) stands on no row's sites")
        elif component["orient"] not in (on_row[0]["orient"], flipped.get(on_row[0]["orient"])):
            failures.append(f"{name} is {component['orient']} on row {on_row[0]['name']} ({on_row[0]['orient']})")
        if overlaps(box, outline.notch):
            failures.append(f"{name} lies in the notch")
        for macro, halo in halos:
            if overlaps(box, halo):
                failures.append(f"{name} lies in the halo of {macro}")
        for output, other in output_boxes:
            gap = max(other[0] - box[2], box[0] - other[2], other[1] - box[3], box[1] - other[3], 0)
            if nearest is None or gap < nearest[0]:
                nearest = (gap, name, output)
            if gap < keepout:
                failures.append(f"{name} is {design.um(gap):.3f} um from output cell {output}, "
                                f"under {rules.OUTPUT_KEEPOUT_UM} um")
    detail = f"{len(spares.cells())} cells fixed on rows, clear of the notch and the halos"
    if nearest is not None:
        detail += f", nearest output cell {design.um(nearest[0]):.3f} um ({nearest[1]} to {nearest[2]})"
    return failures, detail


def check_spare_distances(design, masters, settings, spares, used=frozenset()):
    failures = []
    halo_x, halo_y = (float(value) for value in settings["macro_halo"].split())
    tables = [tuple(design.um(value) for value in component_box(design, masters, name))
              for name, component in design.components.items() if masters[component["master"]]["class"] == "BLOCK"]
    channels = rules.table_channels(tables, halo_x, halo_y) if tables else []
    if len(channels) != 4:
        failures.append(f"found {len(channels)} table channels, expected 4")

    numbers = sorted(spares.groups)
    boxes, owners = [], []
    for number in numbers:
        for box in spares.boxes(design, masters, number):
            boxes.append(box)
            owners.append(number)
    if not boxes:
        return failures + ["no spare cell is placed"], ""
    boxes = np.array(boxes)

    # registers: the flops and the two group gates, less the spare flops that no fix used
    group_gates = dict(rules.NEAR_UNITS)["group gates"]
    names, points = [], []
    for name, component in design.components.items():
        if component["x"] is None or rules.SPARE_NAME.match(name) and name not in used:
            continue
        if FLOP.match(component["master"]) or group_gates.search(name):
            x1, y1, x2, y2 = component_box(design, masters, name)
            names.append(name)
            points.append((design.um(x1 + x2) / 2, design.um(y1 + y2) / 2))
    points = np.array(points)
    distance = np.full(len(points), np.inf)
    for start in range(0, len(points), 2000):
        chunk = points[start:start + 2000]
        x, y = chunk[:, 0:1], chunk[:, 1:2]
        spread = (np.maximum(np.maximum(boxes[None, :, 0] - x, x - boxes[None, :, 2]), 0)
                  + np.maximum(np.maximum(boxes[None, :, 1] - y, y - boxes[None, :, 3]), 0))
        distance[start:start + 2000] = spread.min(axis=1)

    worst = {}
    misses = []
    for name, (x, y), reach in zip(names, points, distance):
        radius, reason = rules.radius_of(name, x, y, channels)
        margin = radius - reach
        if margin < 0:
            # global placement can leave a register over a table, which legalization moves out
            over = " (its centre lies over a table)" if any(rules.box_distance(x, y, table) == 0 for table in tables) else ""
            misses.append((margin, f"{name} ({reason}) is {reach:.2f} um from the nearest group, over {radius:.0f} um{over}"))
        if radius not in worst or margin < worst[radius][0]:
            worst[radius] = (margin, name)
    margins = ", ".join(f"{margin:.2f} um under the {radius:.0f} um rule ({name})"
                        for radius, (margin, name) in sorted(worst.items()))
    if misses:
        failures.append(f"{len(misses)} of {len(names)} registers lie beyond their radius; worst margins {margins}")
        failures += [text for _, text in sorted(misses)]

    held = []
    for index, (x1, y1, x2, y2) in enumerate(channels):
        inside = [number for number in numbers
                  if all(x1 <= box[0] and box[2] <= x2 and y1 <= box[1] and box[3] <= y2
                         for box in spares.boxes(design, masters, number))]
        if not inside:
            failures.append(f"table channel {index} ({x1:.2f} to {x2:.2f} um) holds no group of its own")
        held.append("/".join(inside) or "none")
    registers = f"{len(names)} registers"
    counted = sum(1 for name in names if rules.SPARE_NAME.match(name))
    if counted:
        registers += f" ({counted} of them used spare flops)"
    detail = f"{registers}, worst margins {margins}; table channels hold groups {', '.join(held)}"
    return failures, detail


def check_spare_area(floorplan, design, masters, settings, outline, spares):
    failures = []
    spare = sum(masters[design.components[name]["master"]]["size"][0] * masters[design.components[name]["master"]]["size"][1]
                for name in spares.cells())
    if spare > rules.MAX_AREA_UM2:
        failures.append(f"the spare cells take {spare:.2f} um2, over {rules.MAX_AREA_UM2} um2")
    cells = macros = 0.0
    for name, component in floorplan.components.items():
        master = masters.get(component["master"])
        if master is None or any(pattern.match(name) for pattern in (rules.SPARE_NAME, rules.GATE_NAME, rules.ENABLE_NAME)):
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macros += area
        elif master["class"] == "CORE":
            cells += area
    l_area = outline.area / design.dbu ** 2
    without = (cells + macros) / l_area
    with_spares = (cells + macros + spare) / l_area
    target = float(settings["core_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    if abs(with_spares - target) > tolerance:
        failures.append(f"utilization at the floorplan is {100 * with_spares:.2f}% with the spares "
                        f"({100 * without:.2f}% without), not {100 * target:.0f}% +/- {100 * tolerance:.0f}")
    return failures, (f"{spare:.2f} um2 of spare cells (at most {rules.MAX_AREA_UM2:.0f}), utilization at the floorplan "
                      f"{100 * without:.2f}% without and {100 * with_spares:.2f}% with them")


# orientations of the router's site list, as DEF writes them
SITE_ORIENTS = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN"}


def read_base_sites(path, dbu):
    """Spare cells of the base layout from its placement's site list: name to (master, x, y,
    orientation) in DEF units, and the two groups of each spare gate."""
    cells, pairs = {}, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if words[:1] == ["cell"] and len(words) == 6 and words[5] in SITE_ORIENTS:
            cells[words[1]] = (words[2], round(float(words[3]) * dbu), round(float(words[4]) * dbu), SITE_ORIENTS[words[5]])
        elif words[:1] == ["pair"] and len(words) == 4:
            pairs[words[1]] = (f"{int(words[2]):02d}", f"{int(words[3]):02d}")
        elif words:
            raise ParseError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
    if not cells:
        raise ParseError(f"{path} places no spare cell")
    return cells, pairs


def check_spare_use(design, masters, spares, used, base, unchanged):
    """The spares on the fix's list: each one a spare of the layout, the same cell at the same
    place as in the base layout, and rewired."""
    failures = []
    sites, pairs = base
    known = set(spares.cells())
    for name, (master, _) in sorted(used.items()):
        component = design.components.get(name)
        if component is None or name not in known:
            failures.append(f"{name} is on the list of used spares, but {'is no spare' if component else 'not'} in the layout")
            continue
        if component["master"] != master:
            failures.append(f"{name} is {component['master']} in the layout, but {master} on the list")
        place = (component["master"], component["x"], component["y"], component["orient"])
        if name not in sites:
            failures.append(f"{name} has no place in the base layout")
        elif place != sites[name]:
            was, now = sites[name], place
            failures.append(f"{name} is {now[0]} at ({design.um(now[1]):.3f}, {design.um(now[2]):.3f}) {now[3]}, "
                            f"but {was[0]} at ({design.um(was[1]):.3f}, {design.um(was[2]):.3f}) {was[3]} in the base layout")
    # A listed spare that still meets every rule of a spare at rest fails, because the list is
    # the record of what the next fix can no longer use, and an entry that the layout does not
    # bear out loosens the power and four-state checks for a cell that was never wired in.
    if unchanged is None:
        failures.append("the spare ties could not be judged, so the list was not held against the wiring")
    else:
        failures += [f"{name} is on the list of used spares, but is still wired as a spare at rest" for name in unchanged]

    # the group of each used cell; a gate and its enable stand in the lower group of their pair
    host = {}
    for number, group in spares.groups.items():
        host.update((name, number) for name in group.values())
    for number, gate in spares.gates.items():
        lower = pairs.get(gate, (None,))[0]
        host[gate] = lower
        if number in spares.enables:
            host[spares.enables[number]] = lower
    touched = sorted({host[name] for name in used if host.get(name)})
    whole = [number for number in sorted(spares.groups) if number not in touched]
    kinds = {}
    for name in used:
        cell = rules.SPARE_NAME.match(name)
        kind = cell[2] if cell else "gate" if rules.GATE_NAME.match(name) else "enable"
        kinds[kind] = kinds.get(kind, 0) + 1
    sizes = [masters[design.components[name]["master"]]["size"] for name in used if name in known]
    area = sum(width * height for width, height in sizes)
    counts = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    detail = (f"{len(used)} of {len(known)} spares used ({counts}, {area:.2f} um2), each at its place of the base "
              f"layout, in groups {', '.join(touched) or 'none'}; {len(whole)} of {len(spares.groups)} groups left "
              f"whole: {', '.join(whole) or 'none'}")
    return failures, detail


def placed_shapes(design, masters, name, layers):
    """Pin and obstruction boxes of a placed cell on the given layers, in DEF units."""
    component = design.components[name]
    master = masters[component["master"]]
    width, height = (round(value * design.dbu) for value in master["size"])
    x, y, orient = component["x"], component["y"], component["orient"]
    boxes = []
    for layer, *box in master["shapes"]:
        if layer not in layers:
            continue
        x1, y1, x2, y2 = (round(value * design.dbu) for value in box)
        if orient == "N":
            placed = (x1, y1, x2, y2)
        elif orient == "S":
            placed = (width - x2, height - y2, width - x1, height - y1)
        elif orient == "FN":
            placed = (width - x2, y1, width - x1, y2)
        elif orient == "FS":
            placed = (x1, height - y2, x2, height - y1)
        else:
            raise ParseError(f"{name} is placed {orient}, whose shapes are not read")
        boxes.append((layer, x + placed[0], y + placed[1], x + placed[2], y + placed[3]))
    return boxes


def longest_gap(intervals, start, end):
    cursor, best = start, 0
    for low, high in sorted(intervals):
        if low > cursor:
            best = max(best, min(low, end) - cursor)
        cursor = max(cursor, high)
        if cursor >= end:
            break
    return max(best, end - cursor)


def check_spare_tracks(design, masters, technology, spares, out, used=frozenset()):
    failures = []
    layers, fixed_vias = technology
    dbu = design.dbu
    vias = {name: [(layer, *(round(value * dbu) for value in box)) for layer, *box in shapes]
            for name, shapes in fixed_vias.items()}
    vias.update(design.vias)
    window = round(TRACK_WINDOW_UM * dbu)
    overhang = round(TRACK_OVERHANG_UM * dbu)

    groups = {}
    for number in sorted(spares.groups):
        boxes = [component_box(design, masters, name) for name in spares.groups[number].values()
                 if design.components[name]["x"] is not None]
        if boxes:
            groups[number] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                              max(box[2] for box in boxes), max(box[3] for box in boxes))
    if not groups:
        return ["no group is placed"], ""
    windows = np.array([(x1 - window, y1 - window, x2 + window, y2 + window) for x1, y1, x2, y2 in groups.values()])

    # wires at their drawn or default width, vias with their metal, and the cells' pins and
    # obstructions, the tables' included
    shapes = {layer: [] for layer in TRACK_LAYERS}
    unknown = set()
    half = {layer: round(layers[layer]["width"] * dbu / 2) for layer in TRACK_LAYERS}
    for wiring, widened in ((design.wires, True), (design.special, False)):
        for _, layer, x1, y1, x2, y2, kind in wiring:
            if kind == "via":
                if layer not in vias:
                    unknown.add(layer)
                for via_layer, a1, b1, a2, b2 in vias.get(layer, ()):
                    if via_layer in shapes:
                        shapes[via_layer].append((x1 + a1, y1 + b1, x1 + a2, y1 + b2))
            elif layer in shapes:
                grow = half[layer] if widened and kind == "wire" else 0
                shapes[layer].append((x1 - grow, y1 - grow, x2 + grow, y2 + grow))
    failures += [f"via {name} has no definition" for name in sorted(unknown)]
    names = [name for name, component in design.components.items() if component["x"] is not None]
    cells = np.array([component_box(design, masters, name) for name in names])
    near = ((cells[:, None, 0] < windows[None, :, 2]) & (cells[:, None, 2] > windows[None, :, 0])
            & (cells[:, None, 1] < windows[None, :, 3]) & (cells[:, None, 3] > windows[None, :, 1])).any(axis=1)
    for index in np.flatnonzero(near):
        for layer, *box in placed_shapes(design, masters, names[index], TRACK_LAYERS):
            shapes[layer].append(tuple(box))
    shapes = {layer: np.array(found, dtype=np.int64).reshape(-1, 4) for layer, found in shapes.items()}

    # tracks across the preferred direction of each layer
    lines = {}
    for layer in TRACK_LAYERS:
        axis = "Y" if layers[layer]["direction"] == "HORIZONTAL" else "X"
        lines[layer] = np.array(sorted(design.tracks.get(layer, {}).get(axis, ())), dtype=np.int64)
        if not len(lines[layer]):
            failures.append(f"the layout has no {axis} tracks on {layer}")

    rows = []
    for (number, (x1, y1, x2, y2)), (wx1, wy1, wx2, wy2) in zip(groups.items(), windows):
        free, total = {}, {}
        for layer in TRACK_LAYERS:
            width = half[layer]
            if layers[layer]["direction"] == "HORIZONTAL":
                length, (start, end), (low, high), along, across = x2 - x1, (wx1, wx2), (wy1, wy2), (0, 2), (1, 3)
            else:
                length, (start, end), (low, high), along, across = y2 - y1, (wy1, wy2), (wx1, wx2), (1, 3), (0, 2)
            coordinates = lines[layer][(lines[layer] >= low) & (lines[layer] <= high)]
            found = shapes[layer]
            inside = found[(found[:, along[0]] < end) & (found[:, along[1]] > start)
                           & (found[:, across[0]] < high + width) & (found[:, across[1]] > low - width)]
            count = 0
            for track in coordinates:
                crossing = inside[(inside[:, across[0]] < track + width) & (inside[:, across[1]] > track - width)]
                gap = longest_gap(zip(crossing[:, along[0]].tolist(), crossing[:, along[1]].tolist()), start, end)
                count += gap >= length + 2 * overhang
            free[layer], total[layer] = count, len(coordinates)
        rows.append((number, design.um(x1 + x2) / 2, design.um(y1 + y2) / 2, free, total))

    # the tracks serve the next fix, so a group that the fix used up is not bound
    spent = {number for number, group in spares.groups.items() if set(group.values()) <= set(used)}
    for layer in BOUND_LAYERS:
        short = [f"{number} ({free[layer]} of {total[layer]})" for number, _, _, free, total in rows
                 if free[layer] < MIN_FREE_TRACKS and number not in spent]
        if short:
            failures.append(f"{layer}: {len(short)} groups have fewer than {MIN_FREE_TRACKS} free tracks: {', '.join(short)}")
    if out:
        table = ["group\tx\ty\t" + "\t".join(f"free {layer}" for layer in TRACK_LAYERS)
                 + "\t" + "\t".join(f"tracks {layer}" for layer in TRACK_LAYERS)]
        table += [f"{number}\t{x:.3f}\t{y:.3f}\t" + "\t".join(str(free[layer]) for layer in TRACK_LAYERS)
                  + "\t" + "\t".join(str(total[layer]) for layer in TRACK_LAYERS) for number, x, y, free, total in rows]
        Path(out).write_text("\n".join(table) + "\n")
    fewest = []
    for layer in TRACK_LAYERS:
        least = min(free[layer] for *_, free, _ in rows)
        fewest.append(f"{layer} {least} ({', '.join(number for number, *_, free, _ in rows if free[layer] == least)})")
    detail = (f"fewest free tracks beside a group: {'; '.join(fewest)}, at least {MIN_FREE_TRACKS} on "
              f"{' and '.join(BOUND_LAYERS)}, "
              f"free over the group's length and {TRACK_OVERHANG_UM:g} um past each end within "
              f"{TRACK_WINDOW_UM:g} um of the group")
    if spent:
        detail += f", groups {', '.join(sorted(spent))} used up and not bound"
    return failures, detail


def main():
    parser = argparse.ArgumentParser(description="Holds the floorplan and the placed design to the floorplan and scan targets, "
                                                 "and the placed or final layout to the rules of the spare groups.")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    layout = parser.add_mutually_exclusive_group(required=True)
    layout.add_argument("--placed", help="DEF of the placement stage")
    layout.add_argument("--final", help="DEF of the final layout, for the spare checks and their free tracks alone")
    parser.add_argument("--spares-only", action="store_true", help="run only the spare checks on the placed design")
    parser.add_argument("--tracks-out", metavar="FILE", help="free tracks beside each group of the final layout, as TSV")
    parser.add_argument("--config", required=True, help="flow settings (flow/config.tcl)")
    parser.add_argument("--pending", default="signoff/pending", help="open items that fail without failing the run")
    parser.add_argument("--narrow-column", type=float, default=0.0, metavar="UM",
                        help="judge the east column as if the east edge stood UM further west")
    parser.add_argument("--used-spares", metavar="FILE", help="spares that a metal-only fix rewired (instance, master, use)")
    parser.add_argument("--base-sites", metavar="FILE",
                        help="spare sites of the base layout's placement, against which the used spares are compared")
    arguments = parser.parse_args()
    if arguments.narrow_column < 0:
        parser.error("--narrow-column takes a width of zero or more")
    if arguments.tracks_out and not arguments.final:
        parser.error("--tracks-out needs --final")
    final = arguments.final is not None
    spares_only = final or arguments.spares_only
    spare_checks = ["spare groups", "spare ties", "spare placement", "spare distances", "spare area"]
    if final:
        spare_checks.append("spare tracks")

    try:
        used = read_used_spares(arguments.used_spares)
        if used:
            spare_checks.append("spare use")
        if used and not arguments.base_sites:
            raise ParseError("the used spares need the base layout's spare sites (--base-sites)")
        # rows of checks that this run does not make stay out of its pending list
        pending = read_pending(arguments.pending, "check_floorplan")
        if spares_only:
            pending = {item: reason for item, reason in pending.items()
                       if item in {name.replace(" ", "_") for name in spare_checks}}
        elif "spare_tracks" in pending:
            del pending["spare_tracks"]
        report = Report("check_floorplan", pending)
        settings = read_settings(arguments.config)
        platform = Path(os.environ.get("PLATFORM_DIR") or Path(os.environ["FLOW_HOME"]) / "platforms/asap7")
        lefs = [platform / f"lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in settings["lef_flavours"].split()]
        lefs.append(platform / f"lef/{settings['sram_master']}.lef")
        masters = read_lef(lefs)
        technology_lef = platform / "lef/asap7_tech_1x_201209.lef"
        sites = read_sites([technology_lef, *lefs])
        technology = read_technology(technology_lef) if final else None
        floorplan = Def(arguments.floorplan)
        placed = Def(arguments.final or arguments.placed)
        outline = Outline(placed, settings)
        if Outline(floorplan, settings).box != outline.box:
            raise ParseError("the floorplan and the placed design have different outlines")
        unknown = sorted({component["master"] for component in placed.components.values()} - set(masters))
        if unknown:
            raise ParseError(f"masters {', '.join(unknown[:5])} are in no LEF")
        base = read_base_sites(arguments.base_sites, placed.dbu) if used else None
    except (ParseError, OSError, KeyError, ValueError, IndexError, UsedSparesError) as error:
        print(f"FAIL inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    if not spares_only:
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

    spares = Spares(placed)
    report.run("spare groups", check_spare_groups, placed, spares)
    ties = report.run("spare ties", check_spare_ties, placed, masters, settings, spares, final, set(used))
    report.run("spare placement", check_spare_placement, placed, masters, settings, outline, spares)
    report.run("spare distances", check_spare_distances, placed, masters, settings, spares, set(used))
    report.run("spare area", check_spare_area, floorplan, placed, masters, settings, outline, spares)
    if used:
        report.run("spare use", check_spare_use, placed, masters, spares, used, base, ties[2] if ties else None)
    if final:
        report.run("spare tracks", check_spare_tracks, placed, masters, technology, spares, arguments.tracks_out,
                   set(used))
    return report.close()


if __name__ == "__main__":
    sys.exit(main())

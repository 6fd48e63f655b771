#!/usr/bin/env python3
"""Supply grid current density against the technology LEF."""

import argparse
import collections
import csv
import math
import re
import sys
import time
from pathlib import Path

from layout_text import Unreadable, layer_rects, section

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 2.0
WORST_LISTED = 5

# The solver merges nodes closer than half its node pitch, which is at most
# 10 um, so the node of a via can lie a few microns off its cuts
VIA_REACH = 10.0


def report(good, words):
    print(("ok    " if good else "FAIL  ") + words)


def uncommented(path):
    return re.sub(r"#[^\n]*", "", Path(path).read_text())


def numbers(text):
    return [float(value) for value in text.split()]


# Read the layer order and DC limits of the technology LEF
def read_technology(path):
    text = uncommented(path)
    layers, limits = [], {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layers.append((name, kind.group(1).lower()))
        statement = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);(?:\s*TABLEENTRIES\s+([^;]*);)?", body)
        if not statement:
            continue
        words = statement.group(1).split()
        if len(words) == 1:
            limits[name] = ("constant", float(words[0]))
        elif words[0] in ("WIDTH", "CUTAREA") and statement.group(2):
            keys, entries = numbers(" ".join(words[1:])), numbers(statement.group(2))
            if len(keys) != len(entries) or not keys:
                raise Unreadable(f"{path}: {name} has {len(keys)} table widths and {len(entries)} entries")
            limits[name] = ("table", list(zip(keys, entries)))
        else:
            raise Unreadable(f"{path}: DCCURRENTDENSITY of {name} not understood: '{statement.group(0).strip()}'")
    if not layers:
        raise Unreadable(f"{path}: no routing or cut layers")
    return layers, limits


def limit_at(rule, measure):
    """The limit for a width or cut area. Between two table entries the lower
    one is taken, so a width between steps never gets the larger limit."""
    kind, value = rule
    if kind == "constant":
        return value
    below = [entry for key, entry in value if key <= measure]
    above = [entry for key, entry in value if key >= measure]
    nearest = ([below[-1]] if below else []) + ([above[0]] if above else [])
    return min(nearest)


def describe_limit(name, rule, kind):
    unit = "mA per um of width" if kind == "routing" else "mA per cut"
    if rule[0] == "constant":
        return f"{name} {rule[1]:g} {unit}"
    steps = ", ".join(f"{entry:g} from {key:g}" for key, entry in rule[1])
    return f"{name} table ({steps}) {unit}, the lower of the two entries around a width"


# Read the LEF vias and macro pins, in microns
def read_library(paths):
    vias, macros = {}, {}
    for path in paths:
        text = uncommented(path)
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M | re.I):
            vias[name] = layer_rects(body)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins, unread = {}, set()
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                if re.search(r"^\s*(POLYGON|VIA)\b", pin_body, re.M):
                    unread.add(pin)
                pins.setdefault(pin, []).extend(
                    (layer, box) for layer, boxes in layer_rects(pin_body).items() for box in boxes)
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))) if size else None,
                            "pins": pins, "unread": unread}
    return vias, macros


# Read the DEF vias, components, pins and special nets
def entries(body):
    return re.findall(r"^\s*- (\S+)(.*?);\s*$", body or "", re.S | re.M)


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    design = {"units": int(units.group(1)), "vias": {}, "components": {}}
    for name, body in entries(section(text, "VIAS")):
        design["vias"][name] = body
    for name, body in entries(section(text, "COMPONENTS")):
        master = body.split()[0]
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", body)
        if place:
            design["components"][name] = (master, int(place.group(1)), int(place.group(2)), place.group(3))
    design["pins"] = entries(section(text, "PINS"))
    design["special"] = {name: body for name, body in entries(section(text, "SPECIALNETS"))}
    if not design["special"]:
        raise Unreadable(f"{path}: no special nets")
    return design


def generated_via(name, body):
    """Cut and metal rectangles of a DEF via, in DEF units about its origin."""
    def value(keyword, count, default=None):
        found = re.search(rf"\+ {keyword}" + r"\s+(-?\d+)" * count, body)
        if found:
            return [int(number) for number in found.groups()]
        if default is None:
            raise Unreadable(f"via {name} has no {keyword}")
        return default

    if "+ PATTERN" in body:
        raise Unreadable(f"via {name} has a cut pattern, which is not read")
    bottom, cut, top = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body).groups()
    cut_x, cut_y = value("CUTSIZE", 2)
    space_x, space_y = value("CUTSPACING", 2)
    bottom_x, bottom_y, top_x, top_y = value("ENCLOSURE", 4)
    rows, columns = value("ROWCOL", 2, [1, 1])
    origin_x, origin_y = value("ORIGIN", 2, [0, 0])
    shift = value("OFFSET", 4, [0, 0, 0, 0])
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left, low = origin_x - width // 2, origin_y - height // 2
    cuts = [(left + column * (cut_x + space_x), low + row * (cut_y + space_y),
             left + column * (cut_x + space_x) + cut_x, low + row * (cut_y + space_y) + cut_y)
            for row in range(rows) for column in range(columns)]
    return {
        bottom: [(left - bottom_x + shift[0], low - bottom_y + shift[1],
                  left + width + bottom_x + shift[0], low + height + bottom_y + shift[1])],
        cut: cuts,
        top: [(left - top_x + shift[2], low - top_y + shift[3],
               left + width + top_x + shift[2], low + height + top_y + shift[3])],
    }


def via_shapes(name, design, library_vias):
    if name in design["vias"]:
        body = design["vias"][name]
        if "VIARULE" in body:
            return generated_via(name, body)
        if "POLYGON" in body:
            raise Unreadable(f"via {name} has polygons, which are not read")
        rects = collections.defaultdict(list)
        pattern = r"\+ RECT (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
        for layer, *box in re.findall(pattern, body):
            x1, y1, x2, y2 = (int(number) for number in box)
            rects[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        return rects
    if name in library_vias:
        units = design["units"]
        return {layer: [tuple(round(number * units) for number in box) for box in boxes]
                for layer, boxes in library_vias[name].items()}
    raise Unreadable(f"via {name} is neither in the DEF nor in a LEF")


def transform_component(box, orientation, width, height):
    x1, y1, x2, y2 = box
    if orientation == "N":
        return (x1, y1, x2, y2)
    if orientation == "S":
        return (width - x2, height - y2, width - x1, height - y1)
    if orientation == "FN":
        return (width - x2, y1, width - x1, y2)
    if orientation == "FS":
        return (x1, height - y2, x2, height - y1)
    raise Unreadable(f"orientation {orientation} is not handled")


def transform_pin(box, orientation):
    x1, y1, x2, y2 = box
    if orientation == "N":
        return (x1, y1, x2, y2)
    if orientation == "S":
        return (-x2, -y2, -x1, -y1)
    if orientation == "FN":
        return (-x2, y1, -x1, y2)
    if orientation == "FS":
        return (x1, -y2, x2, -y1)
    raise Unreadable(f"pin orientation {orientation} is not handled")


class Geometry:
    """Rectangles of one net per routing layer and its vias per cut layer, in
    DEF units, with a bucket index."""

    def __init__(self, units):
        self.units = units
        self.step = int(BUCKET * units)
        self.rects = collections.defaultdict(list)
        self.index = collections.defaultdict(lambda: collections.defaultdict(list))
        self.vias = collections.defaultdict(list)
        self.via_index = collections.defaultdict(lambda: collections.defaultdict(list))
        self.sources = collections.Counter()

    def buckets(self, x1, y1, x2, y2):
        for i in range(x1 // self.step, x2 // self.step + 1):
            for j in range(y1 // self.step, y2 // self.step + 1):
                yield i, j

    def add_rect(self, layer, box, source):
        if box[0] >= box[2] or box[1] >= box[3]:
            return
        number = len(self.rects[layer])
        self.rects[layer].append(box)
        for key in self.buckets(*box):
            self.index[layer][key].append(number)
        self.sources[source] += 1

    def add_via(self, name, shapes, x, y, cut_layers):
        cut = [layer for layer in shapes if layer in cut_layers]
        if len(cut) != 1:
            raise Unreadable(f"via {name} has cuts on {len(cut)} layers")
        cuts = shapes[cut[0]]
        box = (min(c[0] for c in cuts) + x, min(c[1] for c in cuts) + y,
               max(c[2] for c in cuts) + x, max(c[3] for c in cuts) + y)
        area = (cuts[0][2] - cuts[0][0]) * (cuts[0][3] - cuts[0][1]) / self.units ** 2
        number = len(self.vias[cut[0]])
        self.vias[cut[0]].append({"name": name, "box": box, "cuts": len(cuts), "area": area,
                                  "center": ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)})
        for key in self.buckets(*box):
            self.via_index[cut[0]][key].append(number)
        for layer, boxes in shapes.items():
            if layer not in cut_layers:
                for rect in boxes:
                    self.add_rect(layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y), "via metal")

    def near_rects(self, layer, x1, y1, x2, y2):
        seen = set()
        for key in self.buckets(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)):
            for number in self.index[layer].get(key, ()):
                if number not in seen:
                    seen.add(number)
                    yield self.rects[layer][number]

    def near_vias(self, layer, x, y, reach):
        seen = set()
        for key in self.buckets(x - reach, y - reach, x + reach, y + reach):
            for number in self.via_index[layer].get(key, ()):
                if number not in seen:
                    seen.add(number)
                    yield number


def net_geometry(net, design, macros, library_vias, cut_layers):
    if net not in design["special"]:
        raise Unreadable(f"net {net} is not among the special nets of the DEF")
    body = design["special"][net]
    geometry = Geometry(design["units"])
    units = design["units"]

    # Collect the supply pins of placed cells and macros
    head = body.split("+", 1)[0]
    wildcard = set()
    named = collections.defaultdict(set)
    for owner, pin in re.findall(r"\( (\S+) (\S+) \)", head):
        if owner == "*":
            wildcard.add(pin)
        elif owner != "PIN":
            named[owner].add(pin)
    missing = sorted({master for master, *_ in design["components"].values() if master not in macros})
    if missing:
        raise Unreadable(f"no LEF for {len(missing)} masters, such as {', '.join(missing[:3])}")
    for name, (master, x, y, orientation) in design["components"].items():
        wanted = wildcard | named.get(name, set())
        pins = [pin for pin in macros[master]["pins"] if pin in wanted]
        if not pins:
            continue
        if macros[master]["unread"] & set(pins):
            raise Unreadable(f"a supply pin of {master} has polygons or vias, which are not read")
        if not macros[master]["size"]:
            raise Unreadable(f"{master} has no size")
        width, height = (round(value * units) for value in macros[master]["size"])
        for pin in pins:
            for layer, box in macros[master]["pins"][pin]:
                if layer in cut_layers:
                    continue
                local = tuple(round(value * units) for value in box)
                x1, y1, x2, y2 = transform_component(local, orientation, width, height)
                geometry.add_rect(layer, (x1 + x, y1 + y, x2 + x, y2 + y), "cell and macro pins")

    # Collect the block pins
    for name, pin_body in design["pins"]:
        if not re.search(rf"\+ NET {re.escape(net)}\b", pin_body):
            continue
        for port in re.split(r"\+ PORT\b", pin_body):
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            shapes = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if shapes and not place:
                raise Unreadable(f"pin {name} has shapes without a placement")
            for layer, *box in shapes:
                x1, y1, x2, y2 = transform_pin(tuple(int(value) for value in box), place.group(3))
                x, y = int(place.group(1)), int(place.group(2))
                geometry.add_rect(layer, (min(x1, x2) + x, min(y1, y2) + y, max(x1, x2) + x, max(y1, y2) + y),
                                  "block pins")

    # Collect the special wires and vias
    routing = body[len(head):]
    for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\b|\bNEW\b", routing)[1:]:
        statement = re.split(r"\+ (?:USE|SOURCE|WEIGHT|ORIGINAL|PATTERN|ESTCAP|VOLTAGE|PROPERTY)\b", statement)[0]
        rect = re.match(r"\s*\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*$", statement)
        if rect:
            x1, y1, x2, y2 = (int(value) for value in rect.groups()[1:])
            geometry.add_rect(rect.group(1), (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), "special wires")
            continue
        if "POLYGON" in statement:
            raise Unreadable(f"net {net} has special polygons, which are not read")
        words = re.sub(r"\+ (?:SHAPE|STYLE|MASK) \S+", " ", statement).replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2:
            raise Unreadable(f"net {net}: special wire not understood: '{statement.strip()[:80]}'")
        layer, width = words[0], int(words[1])
        points, position, via = [], 2, None
        while position < len(words):
            word = words[position]
            if word == "(" and via:
                raise Unreadable(f"net {net}: a wire goes on after via {via}, which is not read")
            if word == "(":
                close = words.index(")", position)
                coordinates = words[position + 1:close]
                last = points[-1] if points else (None, None)
                x = last[0] if coordinates[0] == "*" else int(coordinates[0])
                y = last[1] if coordinates[1] == "*" else int(coordinates[1])
                points.append((x, y))
                position = close + 1
            elif word == "DO":
                raise Unreadable(f"net {net}: via arrays with DO are not read")
            else:
                if not points:
                    raise Unreadable(f"net {net}: via {word} without a point")
                via = word
                shapes = via_shapes(word, design, library_vias)
                geometry.add_via(word, shapes, points[-1][0], points[-1][1], cut_layers)
                position += 1
        half = width // 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 == x2:
                geometry.add_rect(layer, (x1 - half, min(y1, y2), x1 + half, max(y1, y2)), "special wires")
            elif y1 == y2:
                geometry.add_rect(layer, (min(x1, x2), y1 - half, max(x1, x2), y1 + half), "special wires")
            else:
                raise Unreadable(f"net {net}: diagonal special wire on {layer}")
    return geometry


# Measure the metal under one segment
def covered_width(geometry, layer, start, end):
    """Drawn width of the metal under a segment, conservatively: at each point
    the narrow side of the widest rectangle there, and the least of these
    along the segment. None if part of the segment lies on no rectangle."""
    (x1, y1), (x2, y2) = start, end
    spans = []
    for box in geometry.near_rects(layer, x1, y1, x2, y2):
        low, high = clip(box, x1, y1, x2, y2)
        if low is not None:
            spans.append((low, high, min(box[2] - box[0], box[3] - box[1])))
    if not spans:
        return None
    cuts = sorted({0.0, 1.0} | {span[0] for span in spans} | {span[1] for span in spans})
    cuts = [cut for cut in cuts if 0.0 <= cut <= 1.0]
    probes = [(a + b) / 2 for a, b in zip(cuts, cuts[1:])] or [0.0]
    narrowest = None
    for probe in probes + [0.0, 1.0]:
        widest = max((width for low, high, width in spans if low <= probe <= high), default=None)
        if widest is None:
            return None
        narrowest = widest if narrowest is None else min(narrowest, widest)
    return narrowest


def clip(box, x1, y1, x2, y2):
    """Part of the segment inside a closed rectangle, as a parameter range."""
    low, high = 0.0, 1.0
    for origin, delta, lower, upper in ((x1, x2 - x1, box[0], box[2]), (y1, y2 - y1, box[1], box[3])):
        if delta == 0:
            if origin < lower or origin > upper:
                return None, None
            continue
        first, second = (lower - origin) / delta, (upper - origin) / delta
        low, high = max(low, min(first, second)), min(high, max(first, second))
        if low > high:
            return None, None
    return low, high


# Read the current file of one net
def read_currents(path):
    if not path.is_file():
        raise Unreadable(f"{path} does not exist")
    rows = []
    with path.open(newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            raise Unreadable(f"{path} is empty")
        if [word.strip() for word in header] != HEADER:
            raise Unreadable(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7:
                    raise ValueError(f"{len(row)} fields")
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError("not a finite number")
            except ValueError as error:
                raise Unreadable(f"{path} line {number} not parsed ({error}): {','.join(row)[:100]}")
            rows.append((row[0].strip(), values[0], values[1], row[3].strip(), values[2], values[3], abs(values[4])))
    if not rows:
        raise Unreadable(f"{path} has a header and no segments")
    return rows


def to_units(value, units):
    return round(value * units)


def check_net(net, path, geometry, layers, limits):
    """Prints one line per layer and returns the problems found. Records that
    land on one via array add up, and their sum is taken as shared evenly by
    the array's cuts."""
    kinds = dict(layers)
    order = [name for name, kind in layers if kind == "routing"]
    cut_between = {}
    for position, (name, kind) in enumerate(layers):
        if kind == "cut" and 0 < position < len(layers) - 1:
            cut_between[(layers[position - 1][0], layers[position + 1][0])] = name
    units = geometry.units
    rows = read_currents(path)
    print(f"      {net}: {len(rows)} segments and vias in {path}")

    wires = collections.defaultdict(list)
    via_current = collections.defaultdict(lambda: collections.defaultdict(float))
    via_records = collections.Counter()
    reach = collections.defaultdict(float)
    problems = []
    unmatched = collections.defaultdict(list)
    for layer0, x0, y0, layer1, x1, y1, current in rows:
        for layer in (layer0, layer1):
            if layer not in kinds or kinds[layer] != "routing":
                raise Unreadable(f"{path}: unknown routing layer {layer}")
        start, end = (to_units(x0, units), to_units(y0, units)), (to_units(x1, units), to_units(y1, units))
        if layer0 == layer1:
            width = covered_width(geometry, layer0, start, end)
            if width is None:
                unmatched[layer0].append(f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")
                continue
            wires[layer0].append((current, width / units, (x0, y0, x1, y1)))
            continue
        pair = (layer0, layer1) if order.index(layer0) < order.index(layer1) else (layer1, layer0)
        cut = cut_between.get(pair)
        if cut is None:
            raise Unreadable(f"{path}: a via from {layer0} to {layer1}, which are not neighbours")
        via_records[cut] += 1
        best = None
        for point in (start, end):
            for number in geometry.near_vias(cut, point[0], point[1], int(VIA_REACH * units)):
                box = geometry.vias[cut][number]["box"]
                distance = max(box[0] - point[0], point[0] - box[2], box[1] - point[1], point[1] - box[3], 0)
                if best is None or distance < best[0]:
                    best = (distance, number)
        if best is None or best[0] > VIA_REACH * units:
            unmatched[cut].append(f"({x0:.3f}, {y0:.3f}) {layer0} to {layer1}")
            continue
        via_current[cut][best[1]] += current
        reach[cut] = max(reach[cut], best[0] / units)

    for layer in [name for name, kind in layers]:
        if layer in unmatched:
            examples = "; ".join(unmatched[layer][:3])
            report(False, f"{net} {layer}: {len(unmatched[layer])} records lie on no drawn shape of the net, "
                          f"for example {examples}")
            problems.append(f"{net} {layer} has records on no drawn shape")
        if kinds[layer] == "routing" and wires.get(layer):
            problems += judge_wires(net, layer, wires[layer], limits.get(layer))
        if kinds[layer] == "cut" and via_records.get(layer):
            problems += judge_vias(net, layer, via_records[layer], via_current[layer], geometry.vias[layer],
                                   limits.get(layer), reach[layer], units)
    return problems


def judge_wires(net, layer, records, rule):
    flowing = [record for record in records if record[0] > 0]
    if rule is None:
        if flowing:
            report(False, f"{net} {layer}: {len(flowing)} segments carry current and the layer has no limit")
            return [f"{net} {layer} has current and no limit"]
        print(f"      {net} {layer}: {len(records)} segments, none carries current, no limit")
        return []
    scored = sorted(((current * 1e3 / width, limit_at(rule, width), current, width, place)
                     for current, width, place in records), key=lambda item: item[0] / item[1], reverse=True)
    over = [item for item in scored if item[0] > item[1]]
    density, limit, current, width, place = scored[0]
    x0, y0, x1, y1 = place
    report(not over, f"{net} {layer}: {len(records)} segments, worst {density:.4g} mA/um against {limit:g} "
                     f"({100 * density / limit:.1f} %), {current * 1e3:.4g} mA on {width:.3f} um at "
                     f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}), {len(over)} over the limit")
    for density, limit, current, width, (x0, y0, x1, y1) in over[:WORST_LISTED]:
        print(f"        {density:.4g} mA/um, {current * 1e3:.4g} mA on {width:.3f} um at "
              f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")
    return [f"{net} {layer} has {len(over)} segments over the limit"] if over else []


def judge_vias(net, layer, records, currents, vias, rule, reach, units):
    flowing = {number: current for number, current in currents.items() if current > 0}
    if rule is None:
        if flowing:
            report(False, f"{net} {layer}: {len(flowing)} vias carry current and the layer has no limit")
            return [f"{net} {layer} has current and no limit"]
        print(f"      {net} {layer}: {records} vias, none carries current, no limit")
        return []
    scored = []
    for number, current in currents.items():
        via = vias[number]
        per_cut = current * 1e3 / via["cuts"]
        scored.append((per_cut, limit_at(rule, via["area"]), current, via))
    scored.sort(key=lambda item: item[0] / item[1], reverse=True)
    over = [item for item in scored if item[0] > item[1]]
    per_cut, limit, current, via = scored[0]
    x, y = via["center"]
    scale = 1 / units
    report(not over, f"{net} {layer}: {records} vias on {len(currents)} arrays (matched within {reach:.2f} um), "
                     f"worst {per_cut:.4g} mA per cut against {limit:g} ({100 * per_cut / limit:.1f} %, "
                     f"{per_cut / via['area']:.4g} mA/um2 of cut), {current * 1e3:.4g} mA on {via['cuts']} cuts of "
                     f"{via['name']} at ({x * scale:.3f}, {y * scale:.3f}), {len(over)} over the limit")
    for per_cut, limit, current, via in over[:WORST_LISTED]:
        x, y = via["center"]
        print(f"        {per_cut:.4g} mA per cut, {current * 1e3:.4g} mA on {via['cuts']} cuts at "
              f"({x * scale:.3f}, {y * scale:.3f})")
    return [f"{net} {layer} has {len(over)} vias over the limit"] if over else []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    started = time.time()
    problems = []
    try:
        print(f"Checking the supply current density of {args.level}")
        layers, limits = read_technology(args.tech_lef)
        print(f"      limits from {args.tech_lef}:")
        for name, kind in layers:
            if name in limits:
                print(f"        {describe_limit(name, limits[name], kind)}")
        library_vias, macros = read_library([args.tech_lef] + args.lef)
        design = read_def(args.def_file)
        cut_layers = {name for name, kind in layers if kind == "cut"}
        print(f"      widths and cut counts from {args.def_file}, {len(design['components'])} placed components")
        print("      width of a segment: narrow side of the widest drawn shape of the net under each part of it, "
              "the least along it")
        print("      cuts of a via: the nearest via array of the net on its cut layer")
        for net in args.nets:
            geometry = net_geometry(net, design, macros, library_vias, cut_layers)
            shapes = ", ".join(f"{count} {source}" for source, count in sorted(geometry.sources.items()))
            arrays = sum(len(vias) for vias in geometry.vias.values())
            print(f"      {net}: {shapes}; {arrays} via arrays")
            problems += check_net(net, Path(args.ir) / f"{net}.current.csv", geometry, layers, limits)
    except (Unreadable, OSError, ValueError, IndexError, AttributeError, KeyError) as error:
        print(f"FAIL  {error}")
        print(f"CURRENT DENSITY FAIL: {args.level} could not be checked")
        sys.exit(1)
    print(f"      {time.time() - started:.0f} s")
    if problems:
        print(f"CURRENT DENSITY FAIL: {args.level}, " + "; ".join(problems))
        sys.exit(1)
    print("CURRENT DENSITY PASS")


if __name__ == "__main__":
    main()

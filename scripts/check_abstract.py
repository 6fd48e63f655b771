#!/usr/bin/env python3
"""Check of both levels' LEF abstracts and GDS against their routed DEF."""

import argparse
import collections
import re
import sys
from pathlib import Path

import klayout.db as kdb

from layout_text import Unreadable, layer_rects
from check_yield import net_blocks, oriented, read_def, read_lef, routing

TOP = "dab_sync"
PARTITION = "dab_branch"
SUPPLIES = ("VDD", "VSS")
STRAP_LAYER = "TopMetal1"
WHOLE_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")
TRACK_LAYER = "Metal5"
TRACK_PERIOD = 4
SPACING = 0.21
EPSILON = 0.0005
BIN = 5.0


def report(good, words):
    print(("ok    " if good else "FAIL  ") + words)
    return 0 if good else 1


def read_macro(path, name):
    """Size, origin, pin shapes and obstructions of one LEF macro."""
    text = Path(path).read_text()
    match = re.search(rf"^MACRO {name}\s*\n(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no macro {name}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: macro {name} has no SIZE")
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    pins = {pin: layer_rects(pin_body)
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M)}
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.S | re.M)
    return {"size": (float(size.group(1)), float(size.group(2))),
            "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
            "pins": pins, "obstructions": layer_rects(obstruction.group(1)) if obstruction else {}}


def clip(box, area):
    return (max(box[0], area[0]), max(box[1], area[1]), min(box[2], area[2]), min(box[3], area[3]))


def grow(box, amount):
    return (box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount)


def covered(box, rects):
    """Whether the union of rects covers box."""
    parts = [clip(rect, box) for rect in rects]
    parts = [part for part in parts if part[2] > part[0] + EPSILON and part[3] > part[1] + EPSILON]
    if any(part[0] <= box[0] + EPSILON and part[1] <= box[1] + EPSILON
           and part[2] >= box[2] - EPSILON and part[3] >= box[3] - EPSILON for part in parts):
        return True
    xs = sorted({box[0], box[2]} | {value for part in parts for value in (part[0], part[2])})
    ys = sorted({box[1], box[3]} | {value for part in parts for value in (part[1], part[3])})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if x2 - x1 < EPSILON or y2 - y1 < EPSILON:
                continue
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(part[0] <= x <= part[2] and part[1] <= y <= part[3] for part in parts):
                return False
    return True


class Bins:
    """Rectangles indexed by horizontal bands, for quick look-ups by area."""

    def __init__(self, rects):
        self.bins = collections.defaultdict(list)
        for rect in rects:
            for index in range(int(rect[1] // BIN), int(rect[3] // BIN) + 1):
                self.bins[index].append(rect)

    def near(self, box):
        found = {}
        for index in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
            for rect in self.bins.get(index, ()):
                if rect[0] < box[2] + EPSILON and rect[2] > box[0] - EPSILON and rect[1] < box[3] + EPSILON and rect[3] > box[1] - EPSILON:
                    found[rect] = True
        return list(found)


def special_shapes(block, design, vias, widths, layer):
    """Shapes of a special net on one layer. A special wire ends flush at its
    end points, where the shared reader extends it by half its width."""
    shapes = []
    for name, x1, y1, x2, y2, kind, _ in routing(block, design, vias, widths, special=True):
        if name != layer:
            continue
        if kind == "wire" and x2 - x1 < y2 - y1:
            y1, y2 = y1 + (x2 - x1) / 2, y2 - (x2 - x1) / 2
        elif kind == "wire":
            x1, x2 = x1 + (y2 - y1) / 2, x2 - (y2 - y1) / 2
        shapes.append((x1, y1, x2, y2, kind))
    return shapes


def placed(box, component, size):
    _, x, y, orientation = component
    x1, y1, x2, y2 = oriented(box, orientation, *size)
    return (x + x1, y + y1, x + x2, y + y2)


def beyond(rect, width, height):
    return rect[0] < -EPSILON or rect[1] < -EPSILON or rect[2] > width + EPSILON or rect[3] > height + EPSILON


# Obstructions and pin shapes of an abstract against the die
def check_outline(name, abstract, die):
    failures = 0
    width, height = die[2] - die[0], die[3] - die[1]
    failures += report(abs(abstract["size"][0] - width) < EPSILON and abs(abstract["size"][1] - height) < EPSILON
                       and abstract["origin"] == (0.0, 0.0),
                       f"{name}: the abstract's size {abstract['size'][0]} x {abstract['size'][1]} um at origin "
                       f"{abstract['origin']} matches the die, {width:.2f} x {height:.2f} um")
    outside = [(layer, rect) for layer, rects in abstract["obstructions"].items() for rect in rects
               if beyond(rect, width, height)]
    for layer, rect in outside[:20]:
        print(f"      obstruction on {layer} at {rect} reaches outside the die")
    count = sum(len(rects) for rects in abstract["obstructions"].values())
    failures += report(not outside, f"{name}: {count} obstruction rectangles lie within the die ({len(outside)} outside)")
    outside = [(pin, layer, rect) for pin, rects_by_layer in sorted(abstract["pins"].items())
               for layer, rects in rects_by_layer.items() for rect in rects if beyond(rect, width, height)]
    for pin, layer, rect in outside[:20]:
        print(f"      {layer} shape of pin {pin} at {rect} reaches outside the die")
    count = sum(len(rects) for rects_by_layer in abstract["pins"].values() for rects in rects_by_layer.values())
    failures += report(not outside, f"{name}: {count} pin shapes lie within the die ({len(outside)} outside)")
    return failures


# Obstructions of the top over the whole die
def check_whole_layers(abstract):
    outline = (0.0, 0.0) + abstract["size"]
    return sum(report(covered(outline, abstract["obstructions"].get(layer, [])), f"{layer} is blocked over the whole die")
               for layer in WHOLE_LAYERS)


# Every shape and label of a level's GDS against its die
def check_gds(path, cell_name, die):
    layout = kdb.Layout()
    layout.read(str(path))
    cell = layout.cell(cell_name)
    if cell is None:
        raise Unreadable(f"{path}: no cell {cell_name}")
    scale = 1 / layout.dbu
    die_box = kdb.Box(*(round(value * scale) for value in die))
    frame = kdb.Region(cell.bbox().enlarged(1, 1)) - kdb.Region(die_box)
    outside = []
    for index in layout.layer_indexes():
        shapes = kdb.RecursiveShapeIterator(layout, cell, index, frame, True)
        for polygon in (kdb.Region(shapes) & frame).merged().each():
            outside.append((layout.get_info(index), polygon.bbox().to_dtype(layout.dbu)))
        shapes = kdb.RecursiveShapeIterator(layout, cell, index, frame, True)
        for text in kdb.Texts(shapes).each():
            if not die_box.contains(text.position()):
                outside.append((layout.get_info(index), f"label {text.string}"))
    for info, where in outside[:20]:
        print(f"      layer {info} at {where} lies outside the die")
    by_layer = collections.Counter(str(info) for info, _ in outside)
    return report(not outside, f"{cell_name}: every shape of {Path(path).name} lies within the die, "
                  f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, extent {cell.dbbox()} "
                  f"({len(outside)} outside" + (f", by layer {dict(by_layer)})" if outside else ")"))


def touching(one, other):
    return (one[0] <= other[2] + EPSILON and other[0] <= one[2] + EPSILON
            and one[1] <= other[3] + EPSILON and other[1] <= one[3] + EPSILON)


def pieces(rects):
    """Groups of rectangles that touch or overlap, each as a list."""
    parent = list(range(len(rects)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for one in range(len(rects)):
        for other in range(one + 1, len(rects)):
            if touching(rects[one], rects[other]):
                parent[root(one)] = root(other)
    groups = collections.defaultdict(list)
    for index, rect in enumerate(rects):
        groups[root(index)].append(rect)
    return list(groups.values())


# Supply pin shapes against the straps that the routed DEF draws
def check_supply_pins(name, abstract, design, vias, widths, strap_pins):
    """A strap joins the rails below it along its length. The TopMetal1
    wiring of a net, with the partitions' strap pins at the top, falls into
    pieces that touch, and a piece with fewer than two TopVia1 joints is no
    strap. A piece that holds a partition's strap pin is one, because the
    partition's own check puts that pin on the partition's straps."""
    failures = 0
    for net in SUPPLIES:
        wires, joints = [], []
        for net_name, block in net_blocks(design["special"]):
            if net_name == net:
                for x1, y1, x2, y2, kind in special_shapes(block, design, vias, widths, STRAP_LAYER):
                    if kind == "wire":
                        wires.append((x1, y1, x2, y2))
                    elif kind == "via":
                        joints.append(((x1 + x2) / 2, (y1 + y2) / 2))
        if not wires:
            raise Unreadable(f"{name}: the DEF has no {STRAP_LAYER} wiring of {net}")
        straps, loose_pieces = [], []
        partition_pins = set(strap_pins.get(net, []))
        for piece in pieces(wires + list(partition_pins)):
            count = sum(1 for x, y in joints if any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in piece))
            if count >= 2 or partition_pins.intersection(piece):
                straps.append(piece)
            else:
                loose_pieces.append(piece)
        for piece in loose_pieces[:20]:
            x1, y1 = min(rect[0] for rect in piece), min(rect[1] for rect in piece)
            x2, y2 = max(rect[2] for rect in piece), max(rect[3] for rect in piece)
            print(f"      {STRAP_LAYER} {net} wiring at ({x1:.2f}, {y1:.2f}) to ({x2:.2f}, {y2:.2f}) has fewer than two joints")
        carriers = collections.defaultdict(list)
        carriers[STRAP_LAYER] = [rect for piece in straps for rect in piece]
        shapes = [(layer, rect) for layer, rects in abstract["pins"].get(net, {}).items() for rect in rects]
        if not shapes:
            raise Unreadable(f"{name}: the {net} pin has no shape")
        index = Bins(carriers[STRAP_LAYER])
        loose = [(layer, rect) for layer, rect in shapes if layer != STRAP_LAYER or not covered(rect, index.near(rect))]
        for layer, rect in loose[:20]:
            print(f"      {layer} shape of pin {net} at ({rect[0]:.2f}, {rect[1]:.2f}) to ({rect[2]:.2f}, {rect[3]:.2f}) "
                  f"lies on no routed strap")
        extra = " with the partitions' strap pins" if strap_pins else ""
        failures += report(not loose, f"{name}: {len(shapes)} {net} pin shapes lie on the {len(straps)} routed "
                           f"{STRAP_LAYER} straps of {net}{extra} ({len(loose)} off them, "
                           f"{len(loose_pieces)} {STRAP_LAYER} pieces with fewer than two joints)")
    return failures


# Supply pins against the partitions' and the top's TopMetal1 straps
def check_straps(abstract, partition, design, vias, widths):
    failures = 0
    components = {name: entry for name, entry in design["components"].items() if entry[0] == PARTITION}
    if not components:
        raise Unreadable(f"the DEF places no {PARTITION}")
    for net in SUPPLIES:
        pins = abstract["pins"].get(net, {}).get(STRAP_LAYER, [])
        straps = partition["pins"].get(net, {}).get(STRAP_LAYER, [])
        if not straps:
            raise Unreadable(f"the partition's {net} pin has no {STRAP_LAYER} shape")
        missing = []
        for name, component in sorted(components.items()):
            for strap in straps:
                box = placed(strap, component, partition["size"])
                if not covered(box, pins):
                    missing.append(f"{name} {net} strap at ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})")
        for line in missing[:20]:
            print(f"      {line} is not under the {net} pin")
        failures += report(not missing, f"{len(straps) * len(components)} {STRAP_LAYER} {net} pin shapes of "
                           f"{len(components)} partitions lie under the top's {net} pin of {len(pins)} shapes ({len(missing)} missing)")
        own = []
        for name, block in net_blocks(design["special"]):
            if name == net:
                own += [shape[:4] for shape in special_shapes(block, design, vias, widths, STRAP_LAYER) if shape[4] == "wire"]
        if not own:
            raise Unreadable(f"the DEF has no {STRAP_LAYER} wiring of {net}")
        uncovered = [shape for shape in own if not covered(shape, pins)]
        for shape in uncovered[:20]:
            print(f"      top {net} strap at ({shape[0]:.2f}, {shape[1]:.2f}) to ({shape[2]:.2f}, {shape[3]:.2f}) is not under the pin")
        failures += report(not uncovered, f"{len(own)} {STRAP_LAYER} {net} wires of the top lie under the {net} pin "
                           f"({len(uncovered)} outside)")
    return failures


# Every Metal5 shape of the top, and each partition, blocked
def check_metal5_blocked(abstract, design, macros, vias, widths, die, partitions):
    units = design["units"]
    shapes = []
    for net, block in net_blocks(design["special"]):
        shapes += [shape[:4] for shape in special_shapes(block, design, vias, widths, TRACK_LAYER)]
    for net, block in net_blocks(design["nets"]):
        shapes += [shape[1:5] for shape in routing(block, design, vias, widths, special=False) if shape[0] == TRACK_LAYER]
    for pin, block in net_blocks(design["pins"]):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            if layer == TRACK_LAYER and place:
                x, y = (float(value) / units for value in place.groups()[:2])
                box = oriented([float(value) / units for value in box], place.group(3), 0, 0)
                shapes.append((x + box[0], y + box[1], x + box[2], y + box[3]))
    for name, component in design["components"].items():
        if component[0] != PARTITION:
            shapes += [placed(box, component, macros[component[0]]["size"]) for box in macros[component[0]]["metal5"]]
    if not shapes:
        raise Unreadable(f"the DEF has no {TRACK_LAYER} shape")
    blocks = abstract["obstructions"].get(TRACK_LAYER, [])
    index = Bins(blocks)
    open_shapes = []
    for box in shapes + partitions:
        need = clip(box, die)
        if not covered(need, index.near(need)):
            open_shapes.append(need)
    for box in open_shapes[:20]:
        print(f"      {TRACK_LAYER} at ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) is not blocked")
    return report(not open_shapes, f"{len(shapes)} {TRACK_LAYER} shapes of the top and {len(partitions)} partitions "
                  f"lie under {len(blocks)} {TRACK_LAYER} obstructions ({len(open_shapes)} open)")


# Reserved tracks outside the partitions left open
def check_tracks(abstract, design, widths, die, partitions, offset_index):
    if len(design["tracks"]) != 1:
        raise Unreadable(f"expected one horizontal {TRACK_LAYER} track grid")
    start, count, step = design["tracks"][0]
    first = start + offset_index * step
    period = TRACK_PERIOD * step
    half = widths[TRACK_LAYER] / 2
    blocks = abstract["obstructions"].get(TRACK_LAYER, [])
    by_track = collections.defaultdict(list)
    for rect in blocks:
        low = int((rect[1] - half - SPACING - first) // period)
        for index in range(max(low, 0), int((rect[3] + half + SPACING - first) // period) + 2):
            by_track[index].append(rect)
    tracks, length, blocked = 0, 0.0, []
    index = 0
    while first + index * period + half <= die[3] + EPSILON:
        y = first + index * period
        if y - half < die[1] - EPSILON:
            index += 1
            continue
        spans = [(die[0], die[2])]
        for x1, y1, x2, y2 in (grow(partition, SPACING) for partition in partitions):
            if y1 < y + half and y2 > y - half:
                spans = [piece for left, right in spans for piece in ((left, min(right, x1)), (max(left, x2), right))
                         if piece[1] > piece[0] + EPSILON]
        tracks += 1 if spans else 0
        length += sum(right - left for left, right in spans)
        for x1, y1, x2, y2 in by_track[index]:
            for left, right in spans:
                if x1 >= right - EPSILON or x2 <= left + EPSILON:
                    continue
                if y1 < y + half + SPACING - EPSILON and y2 > y - half - SPACING + EPSILON:
                    blocked.append(f"track at y = {y:.2f} blocked from x = {max(x1, left):.2f} to {min(x2, right):.2f}")
        index += 1
    for line in blocked[:20]:
        print(f"      {line}")
    return report(not blocked and tracks > 0, f"{tracks} reserved {TRACK_LAYER} tracks at {first:.2f} + {period:.2f} k um, "
                  f"{length:.0f} um outside the partitions and their spacing, free of obstructions for a {2 * half:.2f} um wire and its {SPACING} um spacing "
                  f"({len(blocked)} blocked stretches)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="the top's LEF abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and partition LEF")
    parser.add_argument("--track-offset", type=int, required=True, help="first reserved track, in Metal5 tracks from the grid's start")
    parser.add_argument("--gds", required=True, help="the top's GDS")
    parser.add_argument("--partition-def", required=True, help="the partition's routed DEF")
    parser.add_argument("--partition-gds", required=True, help="the partition's GDS")
    args = parser.parse_args()

    failures = 0
    try:
        print(f"Checking the abstract {args.abstract} against {args.def_file}")
        abstract = read_macro(args.abstract, TOP)
        partition_lef = [path for path in args.lef if re.search(rf"^MACRO {PARTITION}\s*$", Path(path).read_text(), re.M)]
        if len(partition_lef) != 1:
            raise Unreadable(f"expected one LEF with the macro {PARTITION}, found {len(partition_lef)}")
        partition = read_macro(partition_lef[0], PARTITION)
        macros, vias, widths = read_lef(args.lef)
        print(f"      reading {args.def_file}")
        design = read_def(args.def_file)
        die = design["die"]
        partitions = [placed((0.0, 0.0) + partition["size"], entry, partition["size"])
                      for entry in design["components"].values() if entry[0] == PARTITION]
        print(f"      die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {len(partitions)} partitions")
        failures += check_outline(TOP, abstract, die)
        failures += check_whole_layers(abstract)
        failures += check_gds(args.gds, TOP, die)
        strap_pins = {net: [placed(strap, entry, partition["size"])
                            for entry in design["components"].values() if entry[0] == PARTITION
                            for strap in partition["pins"].get(net, {}).get(STRAP_LAYER, [])] for net in SUPPLIES}
        failures += check_supply_pins(TOP, abstract, design, vias, widths, strap_pins)
        failures += check_straps(abstract, partition, design, vias, widths)
        failures += check_metal5_blocked(abstract, design, macros, vias, widths, die, partitions)
        failures += check_tracks(abstract, design, widths, die, partitions, args.track_offset)

        print(f"      reading {args.partition_def}")
        partition_design = read_def(args.partition_def)
        partition_die = partition_design["die"]
        failures += check_outline(PARTITION, partition, partition_die)
        failures += check_gds(args.partition_gds, PARTITION, partition_die)
        failures += check_supply_pins(PARTITION, partition, partition_design, vias, widths, {})
    except (Unreadable, OSError, ValueError, IndexError, KeyError, AttributeError) as error:
        print(f"FAIL  {error}")
        print("ABSTRACT FAIL: the abstract could not be checked")
        sys.exit(1)
    if failures:
        print(f"ABSTRACT FAIL: {failures} checks failed")
        sys.exit(1)
    print("ABSTRACT PASS")


if __name__ == "__main__":
    main()

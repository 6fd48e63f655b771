#!/usr/bin/env python3
"""Yield rule checks of a placed or routed DEF."""

import argparse
import collections
import re
import sys
from pathlib import Path

from layout_text import Unreadable, layer_rects, section

SITE_WIDTH = 0.48
PADDED_PINS = 5
CLOCK_LAYERS = ("Metal4", "Metal5")
STACK_LAYERS = ("Metal1", "Metal2", "Metal3")
STACK_REACH = 1.0
TRACK_PERIOD = 4
TRACK_KEEP_OUT = 0.10 + 0.21
EPSILON = 0.0005
CLOCK_CELLS = ("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate", "sg13g2_mux2", "sg13g2_slgcp")
CLOCK_INPUTS = ("A", "A0", "A1", "CLK")
PARTITION = "dab_branch"


RECORDS = []
RULES = {
    "clock_layers": "Clock nets above the leaf level route only on Metal4 and Metal5.",
    "padding": "Every flop, and every cell with five or more pins, keeps one empty site on each side.",
    "reserved_tracks": "One Metal5 track in four, outside the partitions, stays free for chip nets crossing the block.",
}


def report(good, words):
    print(("ok    " if good else "FAIL  ") + words)
    return 0 if good else 1


def record(rule, checked, count, failing, items, unchecked, result=None):
    RECORDS.append({"rule": rule, "checked": checked, "count": count, "failing": failing, "items": items,
                    "unchecked": unchecked, "result": result or ("PASS" if failing == 0 else "FAIL")})


def write_reports(folder, level, layout):
    for entry in RECORDS:
        lines = [
            f"Yield rule      {RULES[entry['rule']]}",
            f"Level           {level}",
            f"Layout          {Path(layout).name}",
            f"Checked         {entry['checked']}",
            f"Count           {entry['count']}",
            f"Failing         {entry['failing']}",
            f"Result          {entry['result']}",
            "Not checked",
        ]
        lines += [f"  - {line}" for line in entry["unchecked"]] or ["  - nothing"]
        lines.append("Failing items")
        lines += [f"  - {line}" for line in entry["items"]] or ["  - none"]
        path = Path(folder) / f"{level}.yield_{entry['rule']}.rpt"
        path.write_text("\n".join(lines) + "\n")
        print(f"      report in {path}")


# Read LEF sizes, pins, Metal5 shapes and vias
def read_lef(paths):
    macros, vias, widths = {}, {}, {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if width and re.search(r"TYPE\s+ROUTING", body):
                widths[name] = float(width.group(1))
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END \1", text, re.S | re.M | re.I):
            vias[name] = layer_rects(body)
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins, metal5 = {}, []
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                supply = re.search(r"USE (POWER|GROUND)", pin_body)
                pins[pin] = ("supply" if supply else direction.group(1).lower() if direction else "input")
                metal5 += layer_rects(pin_body).get("Metal5", [])
            obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.S | re.M)
            if obstruction:
                metal5 += layer_rects(obstruction.group(1)).get("Metal5", [])
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins, "metal5": metal5}
    return macros, vias, widths


# Read the DEF with its routing
def read_def(path):
    text = Path(path).read_text()
    design = {"units": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    units = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(float(value) / units for value in die.groups())
    design["tracks"] = [(float(start) / units, int(count), float(step) / units)
                        for start, count, step in re.findall(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER Metal5 ;", text, re.M)]
    design["rules"] = {}
    rules = section(text, "NONDEFAULTRULES")
    if rules:
        for rule, body in re.findall(r"- (\S+)(.*?);", rules, re.S):
            design["rules"][rule] = {layer: float(width) / units for layer, width in re.findall(r"LAYER (\S+) WIDTH (\d+)", body)}
    design["vias"] = {}
    vias = section(text, "VIAS")
    if vias:
        for name, body in re.findall(r"^\s*- (\S+)(.*?);", vias, re.S | re.M):
            design["vias"][name] = generated_via(body, units)
    design["components"] = {}
    for block in (section(text, "COMPONENTS") or "").split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", block, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            design["components"][name] = (master, float(x) / units, float(y) / units, orientation)
        elif block.strip():
            raise Unreadable(f"{path}: unplaced or unparsed component '{block.strip()[:80]}'")
    design["pins"] = (section(text, "PINS") or "")
    design["nets"] = section(text, "NETS")
    design["special"] = section(text, "SPECIALNETS") or ""
    if design["nets"] is None:
        raise Unreadable(f"{path}: no NETS section")
    return design


def generated_via(body, units):
    """Rectangles of a DEF via, fixed or from a via rule, in microns."""
    rects = collections.defaultdict(list)
    for layer, *box in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
        rects[layer].append(tuple(float(value) / units for value in box))
    if "VIARULE" not in body:
        return rects
    bottom, _, top = re.search(r"LAYERS (\S+) (\S+) (\S+)", body).groups()
    cut = [float(value) / units for value in re.search(r"CUTSIZE (\d+) (\d+)", body).groups()]
    spacing = [float(value) / units for value in re.search(r"CUTSPACING (\d+) (\d+)", body).groups()]
    enclosure = [float(value) / units for value in re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", body).groups()]
    rowcol = re.search(r"ROWCOL (\d+) (\d+)", body)
    rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
    if re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", body):
        raise Unreadable(f"via with an origin, offset or pattern: '{body.strip()[:80]}'")
    width = columns * cut[0] + (columns - 1) * spacing[0]
    height = rows * cut[1] + (rows - 1) * spacing[1]
    for layer, (x, y) in ((bottom, enclosure[0:2]), (top, enclosure[2:4])):
        rects[layer].append((-width / 2 - x, -height / 2 - y, width / 2 + x, height / 2 + y))
    return rects


def via_rects(name, design, vias):
    if name in design["vias"]:
        return design["vias"][name]
    if name in vias:
        return vias[name]
    raise Unreadable(f"unknown via {name}")


def net_blocks(body):
    """Name and text of every net of a NETS or SPECIALNETS section."""
    for block in re.split(r";\s*\n(?=\s*- )", body):
        block = block.strip().rstrip(";").strip()
        if not block:
            continue
        if not block.startswith("- "):
            raise Unreadable(f"unparsed net text '{block[:80]}'")
        yield block.split()[1], block


def point_values(token, previous):
    return [previous[index] if value == "*" else float(value) for index, value in enumerate(token)]


def routing(block, design, vias, widths, special):
    """Shapes of one net's routing: (layer, x1, y1, x2, y2, kind, detail)."""
    units = design["units"]
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", block)
    rule_widths = design["rules"].get(rule.group(1), {}) if rule else {}
    shapes = []
    pieces = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\s|\bNEW\s", block)
    for piece in pieces[1:]:
        piece = re.split(r"\s\+ (?!SHAPE|STYLE|MASK)", piece)[0]
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", piece)
        layer = tokens.pop(0)
        width = widths.get(layer, 0.0)
        if special:
            width = float(tokens.pop(0)) / units
        else:
            width = max(width, rule_widths.get(layer, 0.0))
        points, previous = [], None
        while tokens:
            token = tokens.pop(0)
            if token in ("TAPER", "+"):
                continue
            if token in ("TAPERRULE", "SHAPE", "STYLE", "MASK"):
                tokens.pop(0)
                continue
            if token.startswith("("):
                values = token.strip("()").split()
                if len(values) not in (2, 3):
                    raise Unreadable(f"unparsed point {token}")
                previous = point_values(values[:2], previous or [0.0, 0.0])
                points.append(previous)
                continue
            if token == "RECT":
                box = [float(value) / units for value in tokens.pop(0).strip("()").split()]
                x, y = (value / units for value in points[-1])
                shapes.append((layer, x + box[0], y + box[1], x + box[2], y + box[3], "patch", None))
                continue
            if token == "VIRTUAL":
                tokens.pop(0)
                continue
            if token in ("N", "R0"):
                continue
            if not points:
                raise Unreadable(f"unparsed routing '{piece.strip()[:80]}'")
            x, y = (value / units for value in points[-1])
            repeat = [(0, 0)]
            if tokens[:1] == ["DO"]:
                _, across, _, up, _, step_x, step_y = tokens[:7]
                del tokens[:7]
                repeat = [(i * float(step_x) / units, j * float(step_y) / units)
                          for i in range(int(across)) for j in range(int(up))]
            for layer_name, rects in via_rects(token, design, vias).items():
                for dx, dy in repeat:
                    for box in rects:
                        shapes.append((layer_name, x + dx + box[0], y + dy + box[1], x + dx + box[2], y + dy + box[3], "via", token))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            x1, y1, x2, y2 = (value / units for value in (x1, y1, x2, y2))
            half = width / 2
            shapes.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half, "wire", None))
    return shapes


def connections(block):
    head = block.split("+", 1)[0]
    return re.findall(r"\( (\S+) (\S+) \)", head)


# Rule 1: padding of flops and cells of five or more signal pins
def check_padding(level, design, macros):
    by_row = collections.defaultdict(list)
    for name, (master, x, y, _) in design["components"].items():
        if master not in macros:
            raise Unreadable(f"no LEF for {master} of {name}")
        if master.startswith(("RM_IHPSG13", PARTITION)):
            continue
        by_row[round(y, 3)].append((x, x + macros[master]["size"][0], name, master))
    crowded, padded, edge_sides = [], 0, 0
    gates = sum(1 for master, *_ in design["components"].values() if "GCLK" in macros[master]["pins"])
    latches = sum(1 for master, *_ in design["components"].values()
                  if "GATE" in macros[master]["pins"] and "GCLK" not in macros[master]["pins"] and "CLK" not in macros[master]["pins"])
    for cells in by_row.values():
        cells.sort()
        solid = [cell for cell in cells if not cell[3].startswith("sg13g2_fill")]
        for index, (x1, x2, name, master) in enumerate(solid):
            pins = macros[master]["pins"]
            signal = sum(1 for kind in pins.values() if kind != "supply")
            flop = "CLK" in pins and "GCLK" not in pins
            if not (flop or signal >= PADDED_PINS):
                continue
            padded += 1
            edge_sides += (index == 0) + (index + 1 == len(solid))
            if index > 0 and x1 - solid[index - 1][1] < SITE_WIDTH - EPSILON:
                crowded.append(f"{name} ({master}) against {solid[index - 1][2]} on its left")
            elif index + 1 < len(solid) and solid[index + 1][0] - x2 < SITE_WIDTH - EPSILON:
                crowded.append(f"{name} ({master}) against {solid[index + 1][2]} on its right")
    for line in crowded:
        print(f"      {line}")
    record("padding", f"one free or filled site on each side of {padded} flops and cells of {PADDED_PINS} or more "
           f"signal pins, in {len(by_row)} rows", padded, len(crowded), crowded, [
               "SRAM macros and partition instances, which are not standard cells",
               "sides that face a macro, a partition or the end of a row, which pass without a gap being measured "
               f"({edge_sides} at the first and last cell of a row)",
               f"{gates} clock gates, whose latch is not taken as a flop and which have four signal pins",
               f"{latches} latches",
               "fill cells count as empty sites, decap and tap cells as occupied",
               "only the first crowded side of each cell is listed"])
    return report(not crowded, f"{level}: one free or filled site each side of {padded} flops and cells of "
                  f"{PADDED_PINS} or more signal pins ({len(crowded)} without)")


# Rule 2: clock nets above the leaf level on Metal4 and Metal5
def clock_networks(level, design, macros):
    """Clock nets, with whether each drives another stage of the tree."""
    drivers, loads, blocks = {}, collections.defaultdict(list), {}
    for net, block in net_blocks(design["nets"]):
        blocks[net] = block
        for instance, pin in connections(block):
            if instance == "PIN":
                drivers.setdefault(net, ("PIN", pin))
                continue
            master = design["components"].get(instance, (None,))[0]
            kind = macros.get(master, {"pins": {}})["pins"].get(pin)
            if kind == "output":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin, master))
    outputs = collections.defaultdict(list)
    for net, (instance, pin) in drivers.items():
        outputs[instance].append(net)
    roots = [net for net, (instance, pin) in drivers.items()
             if instance == "PIN" and pin in (("clk",) if level == PARTITION else ("clk_core", "clk_axi", "scan_clk"))]
    if not roots:
        raise Unreadable("no net on a clock port")
    above, leaves, queue = set(), set(), list(roots)
    while queue:
        net = queue.pop()
        if net in above or net in leaves:
            continue
        onward = [instance for instance, pin, master in loads[net]
                  if master and master.startswith(CLOCK_CELLS) and pin in CLOCK_INPUTS]
        partitions = [instance for instance, pin, master in loads[net] if master == PARTITION and pin == "clk"]
        (above if onward or partitions else leaves).add(net)
        for instance in onward:
            queue += outputs[instance]
    return above, leaves, blocks


def check_clock_layers(level, design, macros, vias, widths):
    if not re.search(r"\+ ROUTED ", design["nets"]):
        print(f"FAIL  {level}: the DEF has no signal routing, so the clock layers cannot be checked")
        record("clock_layers", "nothing: the DEF has no signal routing", 0, 0, [], ["every clock net"], "NOT CHECKED")
        return 1
    above, leaves, blocks = clock_networks(level, design, macros)
    offenders = []
    for net in sorted(above):
        shapes = routing(blocks[net], design, vias, widths, special=False)
        if not shapes:
            offenders.append(f"{net}: not routed")
            continue
        anchors = [((x1 + x2) / 2, (y1 + y2) / 2) for layer, x1, y1, x2, y2, kind, via in shapes
                   if kind == "via" and layer == "Metal3"
                   and any(shape[6] == via and shape[0] == "Metal4" for shape in shapes)]
        for layer, x1, y1, x2, y2, kind, via in shapes:
            if layer in CLOCK_LAYERS or layer.startswith("Via"):
                continue
            in_stack = layer in STACK_LAYERS and any(
                x1 >= ax - STACK_REACH and x2 <= ax + STACK_REACH and y1 >= ay - STACK_REACH and y2 <= ay + STACK_REACH
                for ax, ay in anchors)
            if not in_stack:
                offenders.append(f"{net}: {kind} on {layer} at ({x1:.2f}, {y1:.2f}) to ({x2:.2f}, {y2:.2f})")
                break
    for line in offenders:
        print(f"      {line}")
    ports = "clk" if level == PARTITION else "clk_core, clk_axi and scan_clk"
    unchecked = [
        f"{len(leaves)} leaf nets, which drive only flop and macro clock pins",
        f"wires on {', '.join(STACK_LAYERS)} within {STACK_REACH} um of a Metal3 to Metal4 via of the same net, "
        "which are the via stacks down to cell pins",
        f"clock paths through cells other than {', '.join(CLOCK_CELLS)}, where the trace from {ports} stops",
        "via cut layers",
        "only the first offending shape of each net is listed",
    ]
    if level != PARTITION:
        unchecked.append("clock nets inside the partitions, which the partition's own report covers")
    record("clock_layers", f"{len(above)} clock nets above the leaf level, traced from {ports}", len(above),
           len(offenders), offenders, unchecked)
    return report(not offenders, f"{level}: {len(above)} clock nets above the leaf level ({len(leaves)} leaf nets) "
                  f"on Metal4 and Metal5 apart from the via stacks at pins ({len(offenders)} nets off)")


# Rule 3: reserved Metal5 tracks outside the partitions
def check_reserved_tracks(level, design, macros, vias, widths, offset_index):
    if level == PARTITION:
        print(f"      {level}: the reserved tracks lie outside the partitions, nothing to check here")
        record("reserved_tracks", "nothing: the rule reserves tracks outside the partitions only, and this level "
               "is the partition", 0, 0, [], ["the partition's whole Metal5, which the rule leaves free for the partition"],
               "N/A")
        return 0
    if len(design["tracks"]) != 1:
        raise Unreadable("expected one horizontal Metal5 track grid")
    start, count, step = design["tracks"][0]
    first = start + offset_index * step
    period = TRACK_PERIOD * step
    units = design["units"]
    partitions = []
    for name, (master, x, y, orientation) in design["components"].items():
        if master == PARTITION:
            width, height = macros[master]["size"]
            partitions.append((x, y, x + width, y + height))

    # Collect every Metal5 shape of the top
    shapes = []
    for net, block in net_blocks(design["special"]):
        shapes += [shape + (net,) for shape in routing(block, design, vias, widths, special=True) if shape[0] == "Metal5"]
    for net, block in net_blocks(design["nets"]):
        shapes += [shape + (net,) for shape in routing(block, design, vias, widths, special=False) if shape[0] == "Metal5"]
    for pin, block in net_blocks(design["pins"]):
        for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", block)
            if layer == "Metal5" and place:
                x, y = (float(value) / units for value in place.groups()[:2])
                box = oriented([float(value) / units for value in box], place.group(3), 0, 0)
                shapes.append(("Metal5", x + box[0], y + box[1], x + box[2], y + box[3], "pin", None, pin))
    for name, (master, x, y, orientation) in design["components"].items():
        if master == PARTITION:
            continue
        width, height = macros[master]["size"]
        for box in macros[master]["metal5"]:
            box = oriented(box, orientation, width, height)
            shapes.append(("Metal5", x + box[0], y + box[1], x + box[2], y + box[3], "macro", None, name))

    # Compare each shape with its nearest reserved tracks
    clashes, outside = [], 0
    for layer, x1, y1, x2, y2, kind, via, net in shapes:
        if any(x1 >= px1 - EPSILON and x2 <= px2 + EPSILON and y1 >= py1 - EPSILON and y2 <= py2 + EPSILON
               for px1, py1, px2, py2 in partitions):
            continue
        outside += 1
        nearest = first + period * round(((y1 + y2) / 2 - first) / period)
        for track in (nearest - period, nearest, nearest + period):
            if y2 > track - TRACK_KEEP_OUT + EPSILON and y1 < track + TRACK_KEEP_OUT - EPSILON:
                clashes.append(f"{kind} of {net} at ({x1:.2f}, {y1:.2f}) to ({x2:.2f}, {y2:.2f}), track at y = {track:.2f}")
                break
    for line in clashes:
        print(f"      {line}")
    tracks = int((design["die"][3] - first) / period) + 1
    inside = len(shapes) - outside
    record("reserved_tracks", f"{outside} Metal5 shapes outside the partitions (wires, vias, pins and macro shapes) "
           f"against {tracks} reserved tracks at {first:.2f} + {period:.2f} k um, keep-out {TRACK_KEEP_OUT:.2f} um "
           "each side of a track centre", outside, len(clashes), clashes, [
               f"Metal5 inside the partition outlines, where the partitions' own wiring is not part of this DEF "
               f"({inside} top shapes lie wholly inside)",
               "vertical Metal5 tracks, since the rule reserves tracks in Metal5's horizontal direction only",
               "the keep-out is half the least Metal5 width plus the least spacing, so a chip net wider than "
               "the least width needs more room than is checked",
               "shapes partly over a partition count as outside"])
    return report(not clashes, f"{level}: {outside} Metal5 shapes outside the partitions keep {TRACK_KEEP_OUT:.2f} um "
                  f"from {tracks} reserved tracks at {first:.2f} + {period:.2f} k um ({len(clashes)} too near)")


def oriented(box, orientation, width, height):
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["dab_branch", "dab_sync"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rules", nargs="+", default=["padding", "clock", "tracks"], choices=["padding", "clock", "tracks"])
    parser.add_argument("--track-offset", type=int, default=0, help="first reserved track, in Metal5 tracks from the grid's start")
    parser.add_argument("--reports", help="folder for one report a rule")
    args = parser.parse_args()

    failures = 0
    try:
        print(f"Checking the yield rules of {args.level} in {args.def_file}")
        macros, vias, widths = read_lef(args.lef)
        design = read_def(args.def_file)
        print(f"      {len(design['components'])} components")
        if "padding" in args.rules:
            failures += check_padding(args.level, design, macros)
        if "clock" in args.rules:
            failures += check_clock_layers(args.level, design, macros, vias, widths)
        if "tracks" in args.rules:
            failures += check_reserved_tracks(args.level, design, macros, vias, widths, args.track_offset)
    except (Unreadable, OSError, ValueError, IndexError, AttributeError) as error:
        print(f"FAIL  {error}")
        print(f"YIELD FAIL: {args.level} could not be checked")
        sys.exit(1)
    if args.reports:
        write_reports(args.reports, args.level, args.def_file)
    if failures:
        print(f"YIELD FAIL: {args.level}, {failures} rules broken or not checked")
        sys.exit(1)
    print(f"YIELD PASS: {args.level}")


if __name__ == "__main__":
    main()

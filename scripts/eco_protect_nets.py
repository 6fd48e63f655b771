#!/usr/bin/env python3
# Nets kept through an ECO's crowded area

import argparse
import sys

from def_wiring import DefError, Net, Technology, entries, read_sections, regular_shapes, special_shapes, tokens_of


def main():
    parser = argparse.ArgumentParser(description="List the nets that cross a crowded area and the lower wiring that new cells must keep off")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the start")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the others")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"),
                        help="crowded area in um")
    parser.add_argument("--nets", required=True, help="file to list the protected nets")
    parser.add_argument("--blockages", required=True, help="file of their Metal1 and Metal2 boxes in DEF units")
    parser.add_argument("--crossings", required=True, help="file of the upright tracks free across the area, with the free span of each")
    args = parser.parse_args()

    print("Reading %s" % args.def_file)
    lines, sections, units = read_sections(args.def_file)
    if "NETS" not in sections:
        raise DefError("%s has no NETS section" % args.def_file)
    technology = Technology(args.lef, lines, sections, units)
    x1, y1, x2, y2 = (int(round(value * units)) for value in args.area)

    # Find the nets whose upright wiring crosses the area
    protected = []
    boxes_out = []
    for name, _, statement in entries(lines, sections["NETS"]):
        net = Net(tokens_of(statement))
        boxes, vias = regular_shapes(net, technology)
        crossing = any(layer in ("Metal2", "Metal4") and box[0] < x2 and box[2] > x1 and box[1] < y2 and box[3] > y1
                       for layer, box in boxes)
        if not crossing:
            continue
        protected.append(name)
        for layer, box in boxes:
            if layer in ("Metal1", "Metal2"):
                boxes_out.append(box)
        for via, x, y in vias:
            if technology.via_layers[via][0] in ("Metal1", "Metal2"):
                boxes_out.append((x, y, x, y))
    # Find the upright tracks free across the area, and how far each stays
    # free above and below it
    reach = 60 * units
    taken = {"Metal2": [], "Metal4": []}
    for section, shapes_of in (("NETS", regular_shapes), ("SPECIALNETS", special_shapes)):
        for name, _, statement in entries(lines, sections[section]):
            boxes, vias = shapes_of(Net(tokens_of(statement)), technology)
            shapes = [(layer, box) for layer, box in boxes]
            for via, x, y in vias:
                shapes.extend((layer, (x, y, x, y)) for layer in technology.via_layers[via])
            for layer, box in shapes:
                if layer in taken and box[0] < x2 and box[2] > x1 and box[1] <= y2 + reach and box[3] >= y1 - reach:
                    taken[layer].append(box)
    crossings = []
    for layer, boxes in taken.items():
        grid = next(words for words in (line.split() for line in lines if line.startswith("TRACKS X"))
                    if words[-2] == layer)
        start, count, step = int(grid[2]), int(grid[4]), int(grid[6])
        for track in range(start, start + count * step, step):
            if not x1 < track < x2:
                continue
            on_track = [box for box in boxes if box[0] - units // 4 < track < box[2] + units // 4]
            if any(box[1] <= y2 and box[3] >= y1 for box in on_track):
                continue
            bottom = max([box[3] for box in on_track if box[3] < y1] + [y1 - reach])
            top = min([box[1] for box in on_track if box[1] > y2] + [y2 + reach])
            crossings.append((track, bottom, top, layer))

    if not protected:
        raise DefError("no net crosses the area")

    with open(args.nets, "w") as out:
        out.writelines(name + "\n" for name in protected)
    with open(args.blockages, "w") as out:
        out.writelines("%d %d %d %d\n" % box for box in boxes_out)
    with open(args.crossings, "w") as out:
        out.writelines("%d %d %d %s\n" % crossing for crossing in sorted(crossings))
    print("%d upright tracks free across the area" % len(crossings))
    print("Protected %d nets crossing the area, with %d lower boxes" % (len(protected), len(boxes_out)))


if __name__ == "__main__":
    try:
        main()
    except (DefError, OSError, ValueError, IndexError) as error:
        print("ERROR: %s" % error, file=sys.stderr)
        sys.exit(1)

#!/usr/bin/env python3
# Scratch DEF for an ECO route

import argparse
import sys
import time

from def_wiring import DefError, Net, Technology, even_boxes, read_sections, regular_shapes, special_path, entries, tokens_of


def read_names(path):
    names = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                names.append(line)
    if not names:
        raise DefError(path + " lists no nets")
    if len(set(names)) != len(names):
        raise DefError(path + " lists a net twice")
    return names


def special_entry(net, technology):
    boxes, vias = regular_shapes(net, technology)
    header = "    " + net.header(drop=("NONDEFAULTRULE",))
    wires = []
    for layer, box in boxes:
        wires.extend(special_path(layer, part) for part in even_boxes(box))
    for via, x, y in vias:
        layer = technology.via_layers[via][0]
        wires.append("%s 0 ( %d %d ) %s" % (layer, x, y, via))
    if not wires:
        return [header + " ;\n"], 0, 0
    lines = [header + "\n", "      + ROUTED " + wires[0] + "\n"]
    lines.extend("      NEW " + wire + "\n" for wire in wires[1:])
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return lines, len(boxes), len(vias)


def read_boxes(path):
    boxes = {"cell": [], "pin": []}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                boxes[fields[0]].append(tuple(int(value) for value in fields[2:6]))
    if not boxes["cell"]:
        raise DefError(path + " lists no cells")
    return boxes


def overlaps(shapes, boxes, margin):
    for x1, y1, x2, y2 in shapes:
        for bx1, by1, bx2, by2 in boxes:
            if x1 < bx2 + margin and x2 > bx1 - margin and y1 < by2 + margin and y2 > by1 - margin:
                return True
    return False


def blocks_cell(net, technology, cells, margin):
    """Metal1 over a new cell shorts its own Metal1, and Metal2 over one of
    its pins takes the pin's only way up."""
    boxes, vias = regular_shapes(net, technology)
    metal1 = [box for layer, box in boxes if layer == "Metal1"]
    metal1.extend((x, y, x, y) for via, x, y in vias if technology.via_layers[via][0] == "Metal1")
    metal2 = [box for layer, box in boxes if layer == "Metal2"]
    metal2.extend((x, y, x, y) for via, x, y in vias if "Metal2" in technology.via_layers[via])
    return overlaps(metal1, cells["cell"], 0) or overlaps(metal2, cells["pin"], margin)


def main():
    parser = argparse.ArgumentParser(description="Hold every net but the changed ones as special wiring")
    parser.add_argument("--def", dest="def_file", required=True, help="patched DEF of the whole design")
    parser.add_argument("--nets", required=True, help="file of changed net names, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the others")
    parser.add_argument("--out", required=True, help="scratch DEF to write")
    parser.add_argument("--cells", help="new cells' and pins' boxes, one 'cell|pin name x1 y1 x2 y2' a line in DEF units")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="area in um whose upright signal wiring is released too")
    parser.add_argument("--upper-window", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"), action="append",
                        help="box in um whose Metal4 signal wiring is released, so that a clock net can take a track "
                             "there; may be given more than once")
    parser.add_argument("--protected", help="file of nets that are never released")
    parser.add_argument("--released", help="file to list the nets released for pin access")
    args = parser.parse_args()
    started = time.time()

    changed = read_names(args.nets)
    cells = read_boxes(args.cells) if args.cells else []
    released = []
    protected = set(read_names(args.protected)) if args.protected else set()
    print("Reading %s" % args.def_file)
    lines, sections, units = read_sections(args.def_file)
    for needed in ("NETS", "SPECIALNETS"):
        if needed not in sections:
            raise DefError("%s has no %s section" % (args.def_file, needed))
    technology = Technology(args.lef, lines, sections, units)
    window = [tuple(int(round(value * units)) for value in args.window)] if args.window else []
    upper_window = [tuple(int(round(value * units)) for value in box) for box in args.upper_window or []]

    # Split the nets into held and changed
    held_lines = []
    changed_lines = []
    found = set()
    held = boxes = vias = 0
    for name, _, statement in entries(lines, sections["NETS"]):
        net = Net(tokens_of(statement))
        # Release a net whose wiring blocks a new cell, clock leaves included
        if cells and name not in changed and name not in protected and blocks_cell(net, technology, cells, units // 2):
            released.append(name)
            changed.append(name)
        # Release the upright signal wiring of a full area, so that the
        # router can pack the changed nets there with the old ones
        if window and name not in changed and name not in protected and net.property("USE") != "CLOCK" \
                and overlaps([box for layer, box in regular_shapes(net, technology)[0]
                              if layer in ("Metal2", "Metal3")], window, 0):
            released.append(name)
            changed.append(name)
        # Release the Metal4 signal wiring beside a clock pin whose track
        # over the pin it takes
        if upper_window and name not in changed and name not in protected and net.property("USE") != "CLOCK" \
                and overlaps([box for layer, box in regular_shapes(net, technology)[0] if layer == "Metal4"], upper_window, 0):
            released.append(name)
            changed.append(name)
        if name in changed:
            found.add(name)
            changed_lines.append("    " + net.header() + " ;\n")
            continue
        entry, net_boxes, net_vias = special_entry(net, technology)
        held_lines.extend(entry)
        held += 1
        boxes += net_boxes
        vias += net_vias
    if args.released:
        with open(args.released, "w") as out:
            out.writelines(name + "\n" for name in released)
        print("Released %d nets whose wiring blocks a new cell or its pins" % len(released))
    missing = [name for name in changed if name not in found]
    if missing:
        raise DefError("changed nets not in the DEF: " + " ".join(missing[:20]))

    # Write the DEF with the held nets after the original special nets
    special_start, special_end = sections["SPECIALNETS"]
    nets_start, nets_end = sections["NETS"]
    if not special_end < nets_start:
        raise DefError("SPECIALNETS must come before NETS")
    special_count = int(lines[special_start].split()[1])
    with open(args.out, "w") as out:
        out.writelines(lines[:special_start])
        out.write("SPECIALNETS %d ;\n" % (special_count + held))
        out.writelines(lines[special_start + 1:special_end])
        out.writelines(held_lines)
        out.writelines(lines[special_end:nets_start])
        out.write("NETS %d ;\n" % len(changed_lines))
        out.writelines(changed_lines)
        out.writelines(lines[nets_end:])
    print("Held %d nets as special wiring (%d wires, %d vias), left %d changed nets unrouted"
          % (held, boxes, vias, len(changed_lines)))
    print("Wrote %s in %.1f s" % (args.out, time.time() - started))


if __name__ == "__main__":
    try:
        main()
    except (DefError, OSError, ValueError, IndexError) as error:
        print("ERROR: %s" % error, file=sys.stderr)
        sys.exit(1)

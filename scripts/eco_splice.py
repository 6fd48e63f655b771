#!/usr/bin/env python3
# ECO route splice

import argparse
import sys
import time

from def_wiring import (DefError, Net, Technology, entries, held_shapes, read_sections, regular_shapes,
                        special_shapes, tokens_of)
from eco_hold_nets import read_names


def net_map(lines, sections, name):
    if name not in sections:
        return {}
    return {net: (position, statement) for net, position, statement in entries(lines, sections[name])}


def via_names(net):
    names = set()
    for wiring in net.wiring:
        for index, word in enumerate(wiring):
            if word == ")" and index + 1 < len(wiring) and wiring[index + 1] not in ("(", "NEW", "RECT", "MASK", "VIRTUAL"):
                names.add(wiring[index + 1])
    return names


def check_held(patched, patched_sections, scratch, scratch_sections, changed, technology):
    """Compare every net outside the list with its held copy in the routed scratch DEF."""
    scratch_special = net_map(scratch, scratch_sections, "SPECIALNETS")
    faults = []
    compared = 0
    for section in ("SPECIALNETS", "NETS"):
        for name, _, statement in entries(patched, patched_sections[section]):
            if name in changed:
                continue
            if name not in scratch_special:
                faults.append("%s is missing from the routed scratch DEF's special nets" % name)
                continue
            original = Net(tokens_of(statement))
            held = Net(tokens_of(scratch_special[name][1]))
            if section == "NETS":
                expected = held_shapes(*regular_shapes(original, technology))
            else:
                expected = held_shapes(*special_shapes(original, technology))
            found = held_shapes(*special_shapes(held, technology))
            if expected != found:
                faults.append("%s changed in the scratch session (%d wires and vias before, %d after)"
                              % (name, len(expected[0]) + len(expected[1]), len(found[0]) + len(found[1])))
            if sorted(map(tuple, original.pins)) != sorted(map(tuple, held.pins)):
                faults.append("%s changed its pins in the scratch session" % name)
            compared += 1
    return compared, faults


def main():
    parser = argparse.ArgumentParser(description="Splice the routed changed nets into the patched DEF")
    parser.add_argument("--patched", required=True, help="patched DEF, the changed nets without their new wiring")
    parser.add_argument("--routed", required=True, help="routed scratch DEF")
    parser.add_argument("--nets", required=True, help="file of changed net names, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the others")
    parser.add_argument("--out", required=True, help="final DEF to write")
    args = parser.parse_args()
    started = time.time()

    changed = read_names(args.nets)
    changed_set = set(changed)
    print("Reading %s and %s" % (args.patched, args.routed))
    patched, patched_sections, units = read_sections(args.patched)
    scratch, scratch_sections, scratch_units = read_sections(args.routed)
    if units != scratch_units:
        raise DefError("the two DEFs have different units")
    technology = Technology(args.lef, patched, patched_sections, units)
    scratch_technology = Technology(args.lef, scratch, scratch_sections, units)

    # Take each changed net's routed entry from the scratch DEF
    patched_nets = net_map(patched, patched_sections, "NETS")
    routed_nets = net_map(scratch, scratch_sections, "NETS")
    faults = []
    replacement = {}
    needed_vias = set()
    for name in changed:
        if name not in patched_nets:
            faults.append("%s is not a net of the patched DEF" % name)
            continue
        if name not in routed_nets:
            faults.append("%s is missing from the routed scratch DEF" % name)
            continue
        routed = Net(tokens_of(routed_nets[name][1]))
        original = Net(tokens_of(patched_nets[name][1]))
        boxes, vias = regular_shapes(routed, scratch_technology)
        if not routed.wiring:
            faults.append("%s is unrouted in the scratch DEF" % name)
        elif not boxes and not vias:
            faults.append("%s has no wiring in the scratch DEF" % name)
        if sorted(map(tuple, original.pins)) != sorted(map(tuple, routed.pins)):
            faults.append("%s has other pins in the scratch DEF" % name)
        replacement[name] = routed_nets[name][1]
        needed_vias |= via_names(routed)

    # Check that the router left every other net as it was
    print("Comparing the held nets with the patched DEF")
    compared, held_faults = check_held(patched, patched_sections, scratch, scratch_sections, changed_set, technology)
    faults.extend(held_faults)
    print("Compared %d held nets" % compared)
    if faults:
        for fault in faults[:50]:
            print("FAIL %s" % fault)
        raise DefError("%d faults, no final DEF written" % len(faults))

    # Add the via definitions that the changed nets need
    patched_vias = net_map(patched, patched_sections, "VIAS")
    scratch_vias = net_map(scratch, scratch_sections, "VIAS")
    added_vias = []
    for via in sorted(needed_vias):
        if via in patched_vias:
            continue
        if via in scratch_vias:
            added_vias.append(scratch_vias[via][1])
        elif via not in technology.via_layers:
            raise DefError("via %s has no definition" % via)

    # Write the final DEF
    output = []
    nets_start, nets_end = patched_sections["NETS"]
    vias_end = patched_sections["VIAS"][1] if "VIAS" in patched_sections else None
    if added_vias and vias_end is None:
        raise DefError("the patched DEF has no VIAS section for the new vias")
    replaced_lines = {}
    for name, position, statement in entries(patched, patched_sections["NETS"]):
        if name in replacement:
            replaced_lines[position] = (name, len(statement))
    index = 0
    while index < len(patched):
        if index in replaced_lines:
            name, length = replaced_lines[index]
            output.extend(replacement[name])
            index += length
            continue
        if added_vias and index == patched_sections["VIAS"][0]:
            output.append("VIAS %d ;\n" % (int(patched[index].split()[1]) + len(added_vias)))
            index += 1
            continue
        if added_vias and index == vias_end:
            for statement in added_vias:
                output.extend(statement)
        output.append(patched[index])
        index += 1
    with open(args.out, "w") as out:
        out.writelines(output)
    print("Wrote %s with %d routed nets and %d new via definitions"
          % (args.out, len(replacement), len(added_vias)))

    # Check the written DEF against the patched one outside the changed nets
    final, final_sections, _ = read_sections(args.out)
    def kept_lines(lines, sections):
        skip = set()
        for name, position, statement in entries(lines, sections["NETS"]):
            if name in changed_set:
                skip.update(range(position, position + len(statement)))
        if added_vias:
            skip.add(sections["VIAS"][0])
            for name, position, statement in entries(lines, sections["VIAS"]):
                if name not in patched_vias:
                    skip.update(range(position, position + len(statement)))
        return [line for number, line in enumerate(lines) if number not in skip]
    before = kept_lines(patched, patched_sections)
    after = kept_lines(final, final_sections)
    if before != after:
        for number, (old, new) in enumerate(zip(before, after)):
            if old != new:
                print("FAIL line %d of the kept lines differs:\n  %s  %s" % (number + 1, old, new))
                break
        raise DefError("the final DEF differs from the patched DEF outside the changed nets")
    final_nets = net_map(final, final_sections, "NETS")
    for name in changed:
        if final_nets[name][1] != replacement[name]:
            raise DefError("%s was not written as routed" % name)
    print("PASS %d of %d lines of the patched DEF are unchanged, %d changed nets spliced, in %.1f s"
          % (len(before), len(patched), len(changed), time.time() - started))


if __name__ == "__main__":
    try:
        main()
    except (DefError, OSError, ValueError, IndexError) as error:
        print("ERROR: %s" % error, file=sys.stderr)
        sys.exit(1)

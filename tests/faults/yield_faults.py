#!/usr/bin/env python3
"""Bad copies of the flow's DEF files for the yield rule checks."""

import argparse
import re
from pathlib import Path


def push_flop_left(text, lef_sizes):
    """Move one flop against the cell on its left, which must break the padding rule."""
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    placed = re.findall(r"^\s*- (\S+) (\S+)[^;]*?\+ PLACED \( (\d+) (\d+) \) (\w+)", text, re.M)
    rows = {}
    for name, master, x, y, orientation in placed:
        if master.startswith("sg13g2_fill") or master not in lef_sizes:
            continue
        rows.setdefault(y, []).append((int(x), name, master, orientation))
    for y, cells in sorted(rows.items()):
        cells.sort()
        for left, cell in zip(cells, cells[1:]):
            x, name, master, orientation = cell
            if not master.startswith("sg13g2_sdf"):
                continue
            left_end = left[0] + round(lef_sizes[left[2]] * units)
            if x > left_end:
                old = f"- {name} {master} + PLACED ( {x} {y} ) {orientation}"
                new = f"- {name} {master} + PLACED ( {left_end} {y} ) {orientation}"
                if old not in text:
                    continue
                print(f"Moved {name} from x = {x / units} to {left_end / units}, against {left[1]}")
                return text.replace(old, new, 1)
    raise SystemExit("no flop with a free site on its left")


def clock_trunk_on_metal3(text):
    """Move the first Metal4 wire of the clock port's net to Metal3."""
    start = re.search(r"^\s*- clk \( PIN clk \)", text[text.index("\nNETS"):], re.M)
    if not start:
        raise SystemExit("no routed net on the clock port")
    begin = text.index("\nNETS") + start.start()
    end = text.index(";", begin)
    block = text[begin:end]
    changed = re.sub(r"NEW Metal4 (\( \d+ \d+ \) \( [\d*]+ [\d*]+ \))", r"NEW Metal3 \1", block, count=1)
    if changed == block:
        raise SystemExit("no Metal4 wire on the clock port's net")
    print("Moved a Metal4 wire of net clk to Metal3")
    return text[:begin] + changed + text[end:]


def wire_on_reserved_track(text, offset_index):
    """Add a Metal5 strap piece of VDD on a reserved track in the band."""
    start, _, step = (int(value) for value in re.search(r"^TRACKS Y (\d+) DO (\d+) STEP (\d+) LAYER Metal5", text, re.M).groups())
    first = start + offset_index * step
    period = 4 * step
    die_height = int(re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).group(2))
    track = first + period * ((die_height // 2 - first) // period)
    special = text.index("\nSPECIALNETS")
    net = re.search(r"^\s*- VDD .*?\+ ROUTED ", text[special:], re.M | re.S)
    if not net:
        raise SystemExit("no routed VDD special net")
    where = special + net.end()
    x = int(re.search(r"DIEAREA \( 0 0 \) \( (\d+) \d+ \)", text).group(1)) // 2
    piece = f"Metal5 1000 + SHAPE STRIPE ( {x - 20000} {track} ) ( {x + 20000} {track} )\n      NEW "
    print(f"Added a Metal5 VDD wire on the reserved track at y = {track / 1000}")
    return text[:where] + piece + text[where:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--placed", required=True, help="placed DEF of the partition")
    parser.add_argument("--routed", required=True, help="routed DEF of the partition")
    parser.add_argument("--top", required=True, help="DEF of the top")
    parser.add_argument("--track-offset", type=int, default=0)
    args = parser.parse_args()
    out = Path(args.out)

    sizes = {}
    for path in args.lef:
        for name, width in re.findall(r"^MACRO (\S+)\n.*?SIZE ([\d.]+) BY", Path(path).read_text(), re.M | re.S):
            sizes[name] = float(width)
    (out / "padding.def").write_text(push_flop_left(Path(args.placed).read_text(), sizes))
    (out / "clock.def").write_text(clock_trunk_on_metal3(Path(args.routed).read_text()))
    (out / "tracks.def").write_text(wire_on_reserved_track(Path(args.top).read_text(), args.track_offset))


if __name__ == "__main__":
    main()

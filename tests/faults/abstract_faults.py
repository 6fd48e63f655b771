#!/usr/bin/env python3
"""Bad copies of the top's LEF abstract for the abstract check."""

import argparse
import re
from pathlib import Path


def obstruction_layer(text, layer):
    """Start and end of one layer's rectangles in the obstructions."""
    start = text.index("\n  OBS\n")
    begin = text.index(f"\n    LAYER {layer} ;\n", start) + len(f"\n    LAYER {layer} ;\n")
    following = re.compile(r"^\s*(LAYER|END)\b", re.M).search(text, begin)
    return begin, following.start()


def whole_metal5(text, size):
    """Block Metal5 over the whole die, as the flow's first abstract did."""
    begin, end = obstruction_layer(text, "Metal5")
    print(f"Replaced {text[begin:end].count('RECT')} Metal5 obstructions with one over the die")
    return text[:begin] + f"     RECT  0 0 {size[0]} {size[1]} ;\n" + text[end:]


def short_strap(text):
    """Cut the first TopMetal1 shape of the VDD pin to its upper half, which
    leaves the straps of a south partition off the pin."""
    pin = re.search(r"^  PIN VDD\n.*?^  END VDD", text, re.S | re.M)
    shape = re.compile(r"^(\s*)RECT  (\S+) (\S+) (\S+) (\S+) ;", re.M).search(text, text.index("LAYER TopMetal1 ;", pin.start()))
    if not shape or shape.start() > pin.end():
        raise SystemExit("the VDD pin has no TopMetal1 shape")
    x1, y1, x2, y2 = (float(value) for value in shape.groups()[1:])
    middle = round((y1 + y2) / 2, 2)
    print(f"Cut the VDD shape at x = {x1} to {x2} to y = {middle} to {y2}")
    return text[:shape.start()] + f"{shape.group(1)}RECT  {x1:g} {middle:g} {x2:g} {y2:g} ;" + text[shape.end():]


def metal1_below_die(text):
    """Reach the Metal1 obstruction 0.63 um below the die, as the straps of
    the first abstract did."""
    begin, end = obstruction_layer(text, "Metal1")
    shape = re.compile(r"RECT  (\S+) (\S+) (\S+) (\S+) ;").search(text, begin, end)
    if not shape:
        raise SystemExit("no Metal1 obstruction")
    print(f"Moved the lower edge of the Metal1 obstruction at x = {shape.group(1)} from y = {shape.group(2)} to -0.63")
    return text[:shape.start()] + f"RECT  {shape.group(1)} -0.63 {shape.group(3)} {shape.group(4)} ;" + text[shape.end():]


def first_strap(text, pin):
    """The first TopMetal1 shape of a supply pin."""
    body = re.search(rf"^  PIN {pin}\n.*?^  END {pin}", text, re.S | re.M)
    shape = re.compile(r"^(\s*)RECT  (\S+) (\S+) (\S+) (\S+) ;", re.M).search(text, text.index("LAYER TopMetal1 ;", body.start()))
    if not shape or shape.start() > body.end():
        raise SystemExit(f"the {pin} pin has no TopMetal1 shape")
    return shape


def loose_supply_box(text):
    """Add a VSS box of 4 x 8.82 um on the south edge, 24 um beside the first
    VSS strap, where no strap runs, as the grid of release 1.0 left one."""
    shape = first_strap(text, "VSS")
    x = float(shape.group(2)) + 24.0
    print(f"Added a VSS box at x = {x:g} to {x + 4:g}, y = 0 to 8.82")
    return text[:shape.start()] + f"{shape.group(1)}RECT  {x:g} 0 {x + 4:g} 8.82 ;\n" + text[shape.start():]


def strap_above_die(text, size):
    """Reach the first VDD strap 0.63 um above the die, as the straps of
    release 1.0 did."""
    shape = first_strap(text, "VDD")
    top = round(float(size[1]) + 0.63, 2)
    print(f"Moved the upper end of the VDD shape at x = {shape.group(2)} from y = {shape.group(5)} to {top:g}")
    return (text[:shape.start()] + f"{shape.group(1)}RECT  {shape.group(2)} {shape.group(3)} {shape.group(4)} {top:g} ;"
            + text[shape.end():])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.abstract).read_text()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M).groups()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, fault in (("whole_metal5", lambda: whole_metal5(text, size)), ("short_strap", lambda: short_strap(text)),
                        ("metal1_below_die", lambda: metal1_below_die(text)),
                        ("loose_supply_box", lambda: loose_supply_box(text)),
                        ("strap_above_die", lambda: strap_above_die(text, size))):
        faulty = fault()
        if faulty == text:
            raise SystemExit(f"the {name} fault changed nothing")
        (out / f"{name}.lef").write_text(faulty)
        print(f"Wrote {out / f'{name}.lef'}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Copy of a hand-off SDC with one port budget moved."""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--port", required=True, help="port whose budget is moved, as write_sdc names it")
    parser.add_argument("--side", choices=("min", "max"), required=True)
    parser.add_argument("--shift", type=float, required=True, help="ns added to the budget")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Find the one input or output delay of that port and side
    pattern = re.compile(r"^(set_(?:input|output)_delay )([-\d.]+)( .* -%s .*\[get_ports \{%s\}\])$"
                         % (args.side, re.escape(args.port)))
    lines = Path(args.sdc).read_text().split("\n")
    found = [index for index, line in enumerate(lines) if pattern.match(line)]
    if len(found) != 1:
        raise SystemExit(f"expected one -{args.side} budget of {args.port} in {args.sdc}, found {len(found)}")

    # Move it and write the copy
    index = found[0]
    head, value, tail = pattern.match(lines[index]).groups()
    moved = float(value) + args.shift
    lines[index] = f"{head}{moved:.6f}{tail}"
    Path(args.out).write_text("\n".join(lines))
    print(f"Moved the -{args.side} budget of {args.port} from {float(value):.3f} to {moved:.3f} ns in {args.out}")


if __name__ == "__main__":
    main()

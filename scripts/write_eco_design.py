#!/usr/bin/env python3
# Design description of a patched copy

import argparse
import filecmp
import json
import os


def main():
    parser = argparse.ArgumentParser(description="Write a patched copy's design.json with its paths from the project's root")
    parser.add_argument("--copy", required=True, help="patched copy, relative to the project's root")
    parser.add_argument("--out", required=True, help="design file to write")
    args = parser.parse_args()

    with open(args.copy + "/design.json") as handle:
        design = json.load(handle)
    prefix = args.copy.rstrip("/") + "/"

    # Keep the root's path for a source that no patch changes, so that the
    # partition's RTL stays the one its own sign-off judged; point the rest
    # into the copy
    def source(path):
        if os.path.exists(path) and filecmp.cmp(path, prefix + path, shallow=False):
            return path
        return prefix + path

    design["files"] = [source(path) for path in design["files"]]
    design["inc"] = [prefix + path for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [prefix + path for path in bench["files"]]
    bench["inc"] = [prefix + path for path in bench["inc"]]
    bench["data"] = [prefix + path for path in bench["data"]]
    bench["plusargs"] = [plusargs + " +case_root=" + prefix + "tests/cases" for plusargs in bench["plusargs"]]
    for key in ("spec", "model"):
        design[key] = prefix + design[key]
    design["lineage"]["documents"] = [prefix + path for path in design["lineage"]["documents"]]

    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print("Wrote %s from %sdesign.json" % (args.out, prefix))


if __name__ == "__main__":
    main()

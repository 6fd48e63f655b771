#!/usr/bin/env python3
"""Antenna check of a GDS with diodes counted per layer."""

import argparse
import collections
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# The kit's deck takes a net as protected when a diode joins it at any metal,
# although the lower wires are etched before a higher metal joins them to the
# diode. These changes count a diode of more than 0.16 um2 only from the layer
# where it joins the net. Each old text must appear once, or the check stops.
CHANGES = [
    ("no net protected as a whole",
     "\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"",
     "\"put('has_diode', 0)\""),
    ("the diode read with each layer",
     "{ var => eval(layer.to_s) },",
     "{ \"d\" => diode, var => eval(layer.to_s) },"),
    ("a layer's ratio zero where a diode already joins it",
     "\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]
SCRIPT_DIR = re.compile(r"^(\s*)script_dir = .*$", re.M)
LAST_RULE = "Executing rule Ant.i"
EXPECTED_CATEGORIES = ("Ant.a", "Ant.b_Metal1", "Ant.b_TopMetal2", "Ant.d_Via1", "Ant.d_TopVia2")
RATIO_NAMES = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
LISTED = 10


class Unreadable(Exception):
    pass


def write_deck(kit_deck, out):
    text = Path(kit_deck).read_text()
    for what, old, new in CHANGES:
        count = text.count(old)
        if count != 1:
            raise Unreadable(f"the kit's deck holds '{old}' {count} times, not once ({what})")
        text = text.replace(old, new)
    text, count = SCRIPT_DIR.subn(lambda match: f"{match.group(1)}script_dir = '{Path(kit_deck).parent}'", text)
    if count != 1:
        raise Unreadable(f"the kit's deck sets script_dir {count} times, not once")
    out.write_text(text)


def run_deck(klayout, deck, gds, top, report, log, limit, threads):
    command = [klayout, "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    started = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            raise Unreadable(f"the deck did not end within {limit} s")
    seconds = time.time() - started
    if result.returncode != 0:
        raise Unreadable(f"the deck ended with exit code {result.returncode} (see {log})")
    if LAST_RULE not in Path(log).read_text():
        raise Unreadable(f"the log {log} does not reach its last rule ('{LAST_RULE}')")
    return seconds


def value_of(text):
    found = re.match(r"\[#(\S+)\] float: (\S+)", text)
    return (found.group(1), float(found.group(2))) if found else None


def read_report(path):
    if not Path(path).is_file():
        raise Unreadable(f"no report {path}")
    root = ElementTree.parse(path).getroot()
    section = root.find("categories")
    if section is None:
        raise Unreadable("the report has no categories section")
    categories = [category.findtext("name") for category in section.findall("category")]
    missing = [name for name in EXPECTED_CATEGORIES if name not in categories]
    if missing:
        raise Unreadable(f"the report lacks the categories {', '.join(missing)}")
    items = root.find("items")
    if items is None:
        raise Unreadable("the report has no items section")
    found = []
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        polygon, ratios = None, {}
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon: ") or text.startswith("box: "):
                polygon = text.split(": ", 1)[1]
            elif text.startswith("[#"):
                parsed = value_of(text)
                if parsed is None:
                    raise Unreadable(f"unparsed value '{text}' in {category}")
                ratios[parsed[0]] = parsed[1]
        if polygon is None:
            raise Unreadable(f"an item of {category} without a shape")
        layer = category.split("_", 1)[1] if "_" in category else None
        ratio = ratios.get(RATIO_NAMES.get(layer, ""), None)
        found.append({"category": category, "cell": cell, "gate": polygon, "ratio": ratio})
    return categories, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit-deck", required=True)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--time-limit", type=int, default=3 * 3600)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    deck = out / "strict_antenna.drc"
    report = out / "antenna.lyrdb"
    log = out / "antenna.log"
    print(f"Antenna check of {args.top} in {args.gds}, diodes counted per layer")
    try:
        if not Path(args.gds).is_file():
            raise Unreadable(f"no GDS {args.gds}")
        write_deck(args.kit_deck, deck)
        print(f"      deck {deck}, from {args.kit_deck} with {len(CHANGES)} changes")
        if report.exists():
            report.unlink()
        print(f"      running on {args.threads} threads")
        seconds = run_deck(args.klayout, deck, args.gds, args.top, report, log, args.time_limit, args.threads)
        categories, items = read_report(report)
    except (Unreadable, OSError, ElementTree.ParseError) as error:
        print(f"FAIL  {error}")
        print(f"ANTENNA FAIL: {args.top} could not be checked")
        sys.exit(1)
    print(f"      {len(categories)} rules run in {seconds:.0f} s")

    by_category = collections.defaultdict(list)
    gates = collections.defaultdict(dict)
    for item in items:
        by_category[item["category"]].append(item)
        worst = gates[(item["cell"], item["gate"])]
        if item["ratio"] is not None and item["ratio"] > worst.get("ratio", -1.0):
            worst.update(item)
        worst.setdefault("rules", set()).add(item["category"])
    for category in categories:
        listed = by_category.get(category, [])
        ratios = [item["ratio"] for item in listed if item["ratio"] is not None]
        worst = f", worst ratio {max(ratios):.1f}" if ratios else ""
        print(f"{'ok   ' if not listed else 'FAIL '} {category}: {len(listed)} gates over the rule{worst}")
    if gates:
        print(f"      worst gates (cell, gate, ratio, rules):")
        ranked = sorted(gates.items(), key=lambda pair: -pair[1].get("ratio", 0.0))
        for (cell, gate), worst in ranked[:LISTED]:
            ratio = worst.get("ratio")
            words = f"{ratio:.1f}" if ratio is not None else "no ratio"
            print(f"      {cell} ({gate}) {words}, {', '.join(sorted(worst['rules']))}")
        print(f"ANTENNA FAIL: {args.top}, {len(gates)} gates over the deck's ratios")
        sys.exit(1)
    print("ANTENNA PASS")


if __name__ == "__main__":
    main()

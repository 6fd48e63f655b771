"""Readers of LEF and DEF text shared by the project's layout checks."""

import collections
import re


class Unreadable(Exception):
    """A file or a section that a check cannot read."""


def layer_rects(body):
    """Rectangles of a LEF pin or obstruction body, by layer, in microns,
    each as (x1, y1, x2, y2) with x1 <= x2 and y1 <= y2."""
    rects = collections.defaultdict(list)
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            values = [float(value) for value in words[1:] if value != "MASK"][-4:]
            if len(values) != 4:
                raise Unreadable(f"a RECT without four coordinates: {line.strip()}")
            x1, y1, x2, y2 = values
            rects[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return rects


def section(text, name):
    """The body of a DEF section between its count line and its END line, or
    None when the DEF has no such section."""
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        return None
    end = text.find(f"END {name}", start.end())
    if end < 0:
        raise Unreadable(f"section {name} has no END")
    return text[start.end():end]

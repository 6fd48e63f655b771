# DEF wiring as shapes

import re

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


def microns(value, units):
    return int(round(float(value) * units))


def read_lef(paths, units):
    """Read routing layers, vias and non-default rules from LEF files."""
    layers = {}
    order = []
    vias = {}
    rules = {}
    for path in paths:
        stack = []
        with open(path) as lef:
            for raw in lef:
                line = raw.split("#", 1)[0].strip()
                if not line:
                    continue
                words = line.split()
                keyword = words[0].upper()
                if stack:
                    kind, name, target = stack[-1]
                    if keyword == "END" and len(words) > 1 and words[1] == name:
                        stack.pop()
                        continue
                    if kind == "layer":
                        if words == ["TYPE", "ROUTING", ";"]:
                            target["routing"] = True
                        elif words[0] == "WIDTH" and len(words) == 3:
                            target["width"] = microns(words[1], units)
                        elif words[0] == "WIREEXTENSION" and len(words) == 3:
                            target["extension"] = microns(words[1], units)
                    elif kind == "via" and keyword == "LAYER":
                        target.append(words[1])
                    elif kind == "rule" and keyword == "LAYER" and words[-1] != ";":
                        rule_layer = target.setdefault(words[1], {})
                        stack.append(("layer", words[1], rule_layer))
                    elif kind == "rule" and keyword == "VIA" and words[-1] != ";":
                        stack.append(("skip", words[1], None))
                    continue
                if keyword in ("PROPERTYDEFINITIONS", "UNITS"):
                    stack.append(("skip", keyword, None))
                    continue
                if words[-1] == ";" or len(words) < 2:
                    continue
                if keyword == "LAYER":
                    layer = layers.setdefault(words[1], {"routing": False})
                    if words[1] not in order:
                        order.append(words[1])
                    stack.append(("layer", words[1], layer))
                elif keyword == "VIA":
                    vias[words[1]] = []
                    stack.append(("via", words[1], vias[words[1]]))
                elif keyword == "NONDEFAULTRULE":
                    rules[words[1]] = {}
                    stack.append(("rule", words[1], rules[words[1]]))
                elif keyword in ("MACRO", "VIARULE", "SITE"):
                    stack.append(("skip", words[1], None))
    return layers, order, vias, rules


def split_statements(lines):
    """Group section lines into statements, each ending with ';'."""
    statement = []
    for line in lines:
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield statement
            statement = []
    if statement:
        raise DefError("unterminated statement: " + statement[0].strip()[:80])


def tokens_of(statement):
    words = " ".join(line.strip() for line in statement).split()
    for word in words:
        if len(word) > 1 and (word[0] in "()" or word[-1] in "()"):
            raise DefError("token joined to a parenthesis: " + word)
    return words


def read_sections(path):
    """Return the DEF's lines and the line ranges of its sections."""
    with open(path) as handle:
        lines = handle.readlines()
    sections = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(VIAS|NONDEFAULTRULES|SPECIALNETS|NETS|COMPONENTS|PINS|BLOCKAGES)\s+\d+\s*;", line)
        if match:
            sections[match.group(1)] = [index, None]
            continue
        match = re.match(r"^END\s+(VIAS|NONDEFAULTRULES|SPECIALNETS|NETS|COMPONENTS|PINS|BLOCKAGES)\s*$", line)
        if match:
            if match.group(1) not in sections:
                raise DefError("END " + match.group(1) + " without its section")
            sections[match.group(1)][1] = index
    for name, (start, end) in sections.items():
        if end is None:
            raise DefError("section " + name + " has no END")
    units = None
    for line in lines:
        match = re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if match:
            units = int(match.group(1))
            break
    if units is None:
        raise DefError(path + " has no UNITS DISTANCE MICRONS")
    return lines, sections, units


def entries(lines, section):
    """Yield (name, first line, statement lines) for each entry of a section."""
    start, end = section
    position = start + 1
    for statement in split_statements(lines[start + 1:end]):
        words = statement[0].split()
        if len(words) < 2 or words[0] != "-":
            raise DefError("unexpected line: " + statement[0].strip()[:80])
        yield words[1], position, statement
        position += len(statement)


class Technology:
    def __init__(self, lef_paths, lines, sections, units):
        self.units = units
        self.layers, self.order, lef_vias, lef_rules = read_lef(lef_paths, units)
        self.via_layers = {}
        for name, via_layers in lef_vias.items():
            self.via_layers[name] = self.routing_pair(name, via_layers)
        for name, layer_map in lef_rules.items():
            lef_rules[name] = {layer: {"width": values.get("width"), "extension": values.get("extension")}
                               for layer, values in layer_map.items()}
        self.rules = lef_rules
        if "VIAS" in sections:
            for name, _, statement in entries(lines, sections["VIAS"]):
                self.via_layers[name] = self.routing_pair(name, def_via_layers(tokens_of(statement)))
        if "NONDEFAULTRULES" in sections:
            for name, _, statement in entries(lines, sections["NONDEFAULTRULES"]):
                self.rules[name] = def_rule_layers(tokens_of(statement))

    def routing_pair(self, name, via_layers):
        routing = [layer for layer in via_layers if self.layers.get(layer, {}).get("routing")]
        if len(routing) != 2:
            return None
        return sorted(routing, key=self.order.index)

    def width(self, layer, rule):
        if rule is not None:
            value = self.rules.get(rule, {}).get(layer, {}).get("width")
            if value is not None:
                return value
        if layer not in self.layers or "width" not in self.layers[layer]:
            raise DefError("no width for layer " + layer)
        return self.layers[layer]["width"]

    def extension(self, layer, rule, width):
        if rule is not None:
            value = self.rules.get(rule, {}).get(layer, {}).get("extension")
            if value is not None:
                return value
        return width // 2

    def other_layer(self, via, layer):
        pair = self.via_layers.get(via)
        if pair is None:
            raise DefError("unknown via " + via)
        if layer == pair[0]:
            return pair[1]
        if layer == pair[1]:
            return pair[0]
        raise DefError("via %s does not touch %s" % (via, layer))


def def_via_layers(words):
    found = []
    for index, word in enumerate(words):
        if word == "LAYERS":
            found.extend(words[index + 1:index + 4])
        elif word in ("RECT", "POLYGON") and index + 1 < len(words):
            found.append(words[index + 1])
    return found


def def_rule_layers(words):
    result = {}
    index = 0
    while index < len(words):
        if words[index] == "LAYER":
            layer = words[index + 1]
            values = result.setdefault(layer, {"width": None, "extension": None})
            index += 2
            while index < len(words) and words[index] not in ("+", ";"):
                if words[index] == "WIDTH":
                    values["width"] = int(words[index + 1])
                elif words[index] == "WIREEXT":
                    values["extension"] = int(words[index + 1])
                index += 1
        index += 1
    return result


def read_point(words, index, previous):
    """Read '( x y [ext] )' at index; '*' repeats the previous value."""
    if words[index] != "(":
        raise DefError("expected '(' at " + " ".join(words[index:index + 4]))
    close = words.index(")", index)
    values = words[index + 1:close]
    if len(values) not in (2, 3):
        raise DefError("bad point: " + " ".join(words[index:close + 1]))
    coordinates = []
    for axis in range(2):
        if values[axis] == "*":
            if previous is None:
                raise DefError("'*' without a previous point")
            coordinates.append(previous[axis])
        else:
            coordinates.append(int(values[axis]))
    extension = int(values[2]) if len(values) == 3 else None
    return coordinates[0], coordinates[1], extension, close + 1


def segment_box(start, end, width, start_extension, end_extension):
    (x1, y1), (x2, y2) = start, end
    half = width // 2
    if width % 2:
        raise DefError("odd wire width %d" % width)
    if y1 == y2:
        if x1 > x2:
            x1, x2 = x2, x1
            start_extension, end_extension = end_extension, start_extension
        return (x1 - start_extension, y1 - half, x2 + end_extension, y1 + half)
    if x1 == x2:
        if y1 > y2:
            y1, y2 = y2, y1
            start_extension, end_extension = end_extension, start_extension
        return (x1 - half, y1 - start_extension, x1 + half, y2 + end_extension)
    raise DefError("diagonal segment (%d %d) (%d %d)" % (x1, y1, x2, y2))


class Net:
    """One NETS or SPECIALNETS entry, split into its parts."""

    def __init__(self, words):
        if words[0] != "-" or words[-1] != ";":
            raise DefError("bad net statement")
        self.name = words[1]
        self.pins = []
        self.properties = []
        self.wiring = []
        self.rects = []
        index = 2
        while words[index] == "(":
            close = words.index(")", index)
            self.pins.append(words[index:close + 1])
            index = close + 1
        while words[index] != ";":
            if words[index] != "+":
                raise DefError("net %s: unexpected %s" % (self.name, words[index]))
            keyword = words[index + 1]
            index += 2
            stop = index
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                while words[stop] != ";" and not (words[stop] == "+" and words[stop + 1] not in ("SHAPE", "MASK", "STYLE")):
                    stop += 1
                self.wiring.append(words[index:stop])
            elif keyword == "RECT":
                stop = words.index(")", words.index(")", index) + 1) + 1
                self.rects.append(words[index:stop])
            elif keyword in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN",
                             "ESTCAP", "FREQUENCY", "VOLTAGE", "PROPERTY", "FIXEDBUMP"):
                while words[stop] not in ("+", ";"):
                    stop += 1
                self.properties.append([keyword] + words[index:stop])
            else:
                raise DefError("net %s: unsupported + %s" % (self.name, keyword))
            index = stop

    def property(self, keyword):
        for entry in self.properties:
            if entry[0] == keyword:
                return entry[1] if len(entry) > 1 else ""
        return None

    def header(self, drop=()):
        parts = ["-", self.name] + [" ".join(pin) for pin in self.pins]
        for entry in self.properties:
            if entry[0] not in drop:
                parts.append("+ " + " ".join(entry))
        return " ".join(parts)


def regular_shapes(net, technology):
    """Boxes and vias of a regular net's wiring, as the database reads them."""
    boxes = []
    vias = []
    rule = net.property("NONDEFAULTRULE")
    for wiring in net.wiring:
        paths = []
        current = []
        for word in wiring:
            if word == "NEW":
                paths.append(current)
                current = []
            else:
                current.append(word)
        paths.append(current)
        for words in paths:
            layer = words[0]
            path_rule = rule
            index = 1
            while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
                if words[index] == "TAPER":
                    path_rule = None
                    index += 1
                elif words[index] == "TAPERRULE":
                    path_rule = words[index + 1]
                    index += 2
                else:
                    raise DefError("net %s: STYLE wiring is not rectangular" % net.name)
            width = technology.width(layer, path_rule)
            default_extension = technology.extension(layer, path_rule, width)
            previous = None
            previous_extension = None
            while index < len(words):
                word = words[index]
                if word == "(":
                    x, y, extension, index = read_point(words, index, previous)
                    extension = default_extension if extension is None else extension
                    if previous is not None:
                        boxes.append((layer, segment_box(previous, (x, y), width, previous_extension, extension)))
                    previous, previous_extension = (x, y), extension
                elif word == "RECT":
                    if previous is None:
                        raise DefError("net %s: RECT without a point" % net.name)
                    if words[index + 1] != "(" or words[index + 6] != ")":
                        raise DefError("net %s: bad RECT" % net.name)
                    dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                    boxes.append((layer, (previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2)))
                    index += 7
                elif word == "VIRTUAL":
                    x, y, _, index = read_point(words, index + 1, previous)
                    previous, previous_extension = (x, y), default_extension
                elif word == "MASK":
                    raise DefError("net %s: MASK wiring is not supported" % net.name)
                else:
                    if previous is None:
                        raise DefError("net %s: via %s without a point" % (net.name, word))
                    index += 1
                    if index < len(words) and words[index] in ORIENTS:
                        if words[index] != "N":
                            raise DefError("net %s: rotated via %s" % (net.name, word))
                        index += 1
                    vias.append((word, previous[0], previous[1]))
                    layer = technology.other_layer(word, layer)
                    width = technology.width(layer, path_rule)
                    default_extension = technology.extension(layer, path_rule, width)
                    previous_extension = default_extension
    return boxes, vias


def special_shapes(net, technology):
    """Boxes and vias of a special net's wiring."""
    boxes = []
    vias = []
    for wiring in net.wiring:
        paths = []
        current = []
        for word in wiring:
            if word == "NEW":
                paths.append(current)
                current = []
            else:
                current.append(word)
        paths.append(current)
        for words in paths:
            layer = words[0]
            width = int(words[1])
            index = 2
            while index < len(words) and words[index] == "+":
                index += 3
            previous = None
            previous_extension = 0
            while index < len(words):
                word = words[index]
                if word == "(":
                    x, y, extension, index = read_point(words, index, previous)
                    extension = 0 if extension is None else extension
                    if previous is not None:
                        boxes.append((layer, segment_box(previous, (x, y), width, previous_extension, extension)))
                    previous, previous_extension = (x, y), extension
                elif word == "MASK":
                    raise DefError("net %s: MASK wiring is not supported" % net.name)
                else:
                    if previous is None:
                        raise DefError("net %s: via %s without a point" % (net.name, word))
                    index += 1
                    if index < len(words) and words[index] in ORIENTS:
                        if words[index] != "N":
                            raise DefError("net %s: rotated via %s" % (net.name, word))
                        index += 1
                    columns, rows, step_x, step_y = 1, 1, 0, 0
                    if index < len(words) and words[index] == "DO":
                        columns, rows = int(words[index + 1]), int(words[index + 3])
                        step_x, step_y = int(words[index + 5]), int(words[index + 6])
                        index += 7
                    for column in range(columns):
                        for row in range(rows):
                            vias.append((word, previous[0] + column * step_x, previous[1] + row * step_y))
                    if technology.via_layers.get(word) is not None and layer in technology.via_layers[word]:
                        layer = technology.other_layer(word, layer)
    for words in net.rects:
        layer = words[0]
        index = 1
        while words[index] == "+":
            index += 3
        x1, y1, _, index = read_point(words, index, None)
        x2, y2, _, index = read_point(words, index, None)
        boxes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
    return boxes, vias


def even_boxes(box):
    """Split a box into at most two overlapping boxes with one even side.

    A special wire is a path with a centre line, so a box whose sides are
    both odd can't be one wire. Two boxes one unit narrower, flush with
    either edge, cover exactly the same area.
    """
    x1, y1, x2, y2 = box
    if (x2 - x1) % 2 == 0 or (y2 - y1) % 2 == 0:
        return [box]
    return [(x1, y1, x2 - 1, y2), (x1 + 1, y1, x2, y2)]


def special_path(layer, box):
    """One special wire of exactly the box's extent, without end extension."""
    x1, y1, x2, y2 = box
    horizontal = (x2 - x1) >= (y2 - y1)
    if horizontal and (y2 - y1) % 2:
        horizontal = False
    elif not horizontal and (x2 - x1) % 2:
        horizontal = True
    if horizontal:
        middle = (y1 + y2) // 2
        return "%s %d ( %d %d ) ( %d %d )" % (layer, y2 - y1, x1, middle, x2, middle)
    middle = (x1 + x2) // 2
    return "%s %d ( %d %d ) ( %d %d )" % (layer, x2 - x1, middle, y1, middle, y2)


def held_shapes(boxes, vias):
    """Shapes of a held net as the special wiring carries them."""
    split = []
    for layer, box in boxes:
        split.extend((layer, part) for part in even_boxes(box))
    return sorted(split), sorted(vias)

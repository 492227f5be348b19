#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROTATIONS = {"S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
WIRING_KEYWORDS = WIRING_STATUS | {"SHAPE", "MASK", "STYLE", "RECT", "POLYGON", "VIA"}
POWER_USES = {"POWER", "GROUND"}


class WiringError(Exception):
    pass


# LEF

class Technology:
    def __init__(self):
        self.layer_order = []
        self.layer_type = {}
        self.layer_width = {}                  # DEF units
        self.layer_spacing = {}                # DEF units, the plain SPACING rule
        self.vias = {}                         # name -> [(layer, x1, y1, x2, y2)]
        self.rules = {}                        # non-default rules, layer -> (width, extension, spacing)

    def via_layers(self, name, vias):
        shapes = vias.get(name) or self.vias.get(name)
        if shapes is None:
            raise WiringError(f"via {name} is defined neither in the DEF nor in the LEF")
        metals = sorted({shape[0] for shape in shapes if self.layer_type.get(shape[0]) == "ROUTING"},
                        key=self.layer_order.index)
        if len(metals) != 2:
            raise WiringError(f"via {name} does not join two routing layers")
        return metals


def lef_tokens(text):
    tokens = re.findall(r'"[^"]*"|#[^\n]*|[^\s"#]+', text)
    return [token for token in tokens if not token.startswith("#")]


def lef_statements(tokens, start, end_name):
    """Statements up to END end_name, as token lists, and the index after it."""
    statements = []
    current = []
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and not current and index + 1 < len(tokens) and tokens[index + 1] == end_name:
            return statements, index + 2
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
        index += 1
    raise WiringError(f"LEF block {end_name} has no END")


def skip_block(tokens, start, name):
    index = start
    while index + 1 < len(tokens):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index + 2
        index += 1
    raise WiringError(f"LEF block {name} has no END")


def to_units(value, units):
    return int(round(float(value) * units))


def via_shapes_from_rule(params, units_of):
    """Shapes of a via generated from rule parameters (CUTSIZE, LAYERS and the rest)."""
    cut_x, cut_y = units_of(params["CUTSIZE"][0]), units_of(params["CUTSIZE"][1])
    bottom, cut, top = params["LAYERS"]
    space_x, space_y = units_of(params["CUTSPACING"][0]), units_of(params["CUTSPACING"][1])
    enclosure = [units_of(value) for value in params["ENCLOSURE"]]
    rows, columns = (int(value) for value in params.get("ROWCOL", ("1", "1")))
    origin_x, origin_y = (units_of(value) for value in params.get("ORIGIN", ("0", "0")))
    offset = [units_of(value) for value in params.get("OFFSET", ("0", "0", "0", "0"))]
    if "PATTERN" in params:
        raise WiringError("via rule PATTERN is not supported")
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    if width % 2 or height % 2:
        raise WiringError("via cut array has an odd size")
    left, lower = origin_x - width // 2, origin_y - height // 2
    shapes = []
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = lower + row * (cut_y + space_y)
            shapes.append((cut, x, y, x + cut_x, y + cut_y))
    for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
            (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        shapes.append((layer, left - enclose_x + shift_x, lower - enclose_y + shift_y,
                       left + width + enclose_x + shift_x, lower + height + enclose_y + shift_y))
    return shapes


def read_lef(paths, units):
    tech = Technology()
    for path in paths:
        with open(path) as handle:
            tokens = lef_tokens(handle.read())
        index = 0
        while index < len(tokens):
            keyword = tokens[index]
            if keyword == "LAYER":
                name = tokens[index + 1]
                statements, index = lef_statements(tokens, index + 2, name)
                tech.layer_order.append(name)
                for statement in statements:
                    if statement[:1] == ["TYPE"]:
                        tech.layer_type[name] = statement[1]
                    elif len(statement) == 2 and statement[0] == "WIDTH":
                        tech.layer_width[name] = to_units(statement[1], units)
                    elif len(statement) == 2 and statement[0] == "SPACING":
                        tech.layer_spacing.setdefault(name, to_units(statement[1], units))
            elif keyword == "VIA":
                name = tokens[index + 1]
                index += 2
                if tokens[index].upper() in ("DEFAULT", "GENERATED"):
                    index += 1
                statements, index = lef_statements(tokens, index, name)
                shapes = []
                params = {}
                layer = None
                for statement in statements:
                    if statement[:1] == ["LAYER"]:
                        layer = statement[1]
                    elif statement[:1] == ["RECT"]:
                        values = [value for value in statement[1:] if value != "MASK"]
                        values = values[-4:]
                        x1, y1, x2, y2 = (to_units(value, units) for value in values)
                        shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                    elif statement[:1] == ["POLYGON"]:
                        raise WiringError(f"LEF via {name} has a polygon")
                    elif statement and statement[0] in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING",
                                                        "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "PATTERN"):
                        params[statement[0]] = statement[1:]
                if "VIARULE" in params:
                    shapes = via_shapes_from_rule(params, lambda value: to_units(value, units))
                tech.vias[name] = shapes
            elif keyword == "NONDEFAULTRULE":
                name = tokens[index + 1]
                end = skip_block(tokens, index + 2, name)
                rule = {}
                inner = index + 2
                while inner < end:
                    if tokens[inner] == "LAYER":
                        layer = tokens[inner + 1]
                        statements, inner = lef_statements(tokens, inner + 2, layer)
                        width = extension = spacing = None
                        for statement in statements:
                            if statement[:1] == ["WIDTH"]:
                                width = to_units(statement[1], units)
                            elif statement[:1] == ["WIREEXTENSION"]:
                                extension = to_units(statement[1], units)
                            elif statement[:1] == ["SPACING"]:
                                spacing = to_units(statement[1], units)
                        rule[layer] = (width, extension, spacing)
                    elif tokens[inner] in ("VIA", "VIARULE"):
                        inner = skip_block(tokens, inner + 2, tokens[inner + 1])
                    else:
                        inner += 1
                tech.rules[name] = rule
                index = end
            elif keyword in ("MACRO", "SITE", "VIARULE"):
                index = skip_block(tokens, index + 2, tokens[index + 1])
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                index = skip_block(tokens, index + 1, keyword)
            elif keyword == "END":
                index += 2
            else:
                while index < len(tokens) and tokens[index] != ";":
                    index += 1
                index += 1
    return tech


# DEF SECTIONS

class DefFile:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.path = path
        match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", self.text, re.M)
        self.units = int(match.group(1)) if match else 1000
        self.sections = {}
        for match in re.finditer(r"^[ \t]*(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|SPECIALNETS|NETS)[ \t]+(\d+)[ \t]*;[^\n]*\n",
                                 self.text, re.M):
            name = match.group(1)
            end = re.compile(rf"^[ \t]*END[ \t]+{name}\b[^\n]*\n?", re.M).search(self.text, match.end())
            if end is None:
                raise WiringError(f"{path}: section {name} has no END")
            self.sections[name] = (match.start(), match.end(), end.start(), end.end())

    def records(self, name):
        """(start, end, text) of every record of a section, offsets into the file."""
        if name not in self.sections:
            return []
        _, start, end, _ = self.sections[name]
        starts = [match.start() for match in re.compile(r"^[ \t]*-[ \t]", re.M).finditer(self.text, start, end)]
        return [(first, last, self.text[first:last]) for first, last in zip(starts, starts[1:] + [end])]


def record_name(text):
    return text.split(None, 2)[1]


# NET RECORDS

def record_parts(text):
    """Connections, options and wiring of one NETS or SPECIALNETS record.

    Wiring comes back as character spans of the record, so that it can be
    cut out while every other byte stays as it was."""
    tokens = [(match.group(), match.start()) for match in re.finditer(r"\S+", text)]
    words = [token for token, _ in tokens]
    if words[0] != "-" or words[-1] != ";":
        raise WiringError(f"bad net record: {text[:80]}")
    index = 2
    connections = []
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        connections.append((words[index + 1], words[index + 2]))
        index = close + 1
    options = {}
    wiring = []
    last = len(words) - 1
    while index < last:
        if words[index] != "+":
            raise WiringError(f"net {words[1]}: unexpected {words[index]}")
        keyword = words[index + 1]
        if keyword in ("SUBNET", "VPIN"):
            raise WiringError(f"net {words[1]}: {keyword} is not supported")
        if keyword in WIRING_KEYWORDS:
            first = index
            index += 2
            while index < last and not (words[index] == "+" and words[index + 1] not in WIRING_KEYWORDS):
                index += 1
            wiring.append((tokens[first][1], tokens[index][1]))
        else:
            index += 2
            values = []
            while index < last and words[index] != "+":
                values.append(words[index])
                index += 1
            options[keyword] = values
    return connections, options, wiring


def strip_wiring(text, wiring):
    pieces = []
    position = 0
    for start, end in wiring:
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    return re.sub(r"\s*;\s*$", " ;\n", "".join(pieces))


# GEOMETRY

class Geometry:
    """Turns DEF wiring into rectangles on routing and cut layers."""

    def __init__(self, tech, def_file):
        self.tech = tech
        self.vias = {}
        for _, _, text in def_file.records("VIAS"):
            self.vias[record_name(text)] = self.def_via(text)
        self.rules = dict(tech.rules)
        for _, _, text in def_file.records("NONDEFAULTRULES"):
            words = text.split()
            rule = {}
            for index, word in enumerate(words):
                if word == "LAYER" and words[index - 1] == "+":
                    layer = words[index + 1]
                    width = extension = spacing = None
                    inner = index + 2
                    while inner < len(words) and words[inner] not in ("+", ";"):
                        if words[inner] == "WIDTH":
                            width = int(words[inner + 1])
                        elif words[inner] == "WIREEXT":
                            extension = int(words[inner + 1])
                        elif words[inner] == "SPACING":
                            spacing = int(words[inner + 1])
                        inner += 1
                    rule[layer] = (width, extension, spacing)
            self.rules[record_name(text)] = rule

    def def_via(self, text):
        words = text.split()
        shapes = []
        params = {}
        index = 2
        while index < len(words) - 1:
            if words[index] != "+":
                index += 1
                continue
            keyword = words[index + 1]
            if keyword == "RECT":
                layer = words[index + 2]
                inner = index + 3
                if words[inner] == "+" and words[inner + 1] == "MASK":
                    inner += 3
                x1, y1, x2, y2 = int(words[inner + 1]), int(words[inner + 2]), int(words[inner + 5]), int(words[inner + 6])
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                index = inner + 8
            elif keyword == "POLYGON":
                raise WiringError(f"DEF via {words[1]} has a polygon")
            else:
                inner = index + 2
                values = []
                while inner < len(words) - 1 and words[inner] != "+":
                    values.append(words[inner])
                    inner += 1
                params[keyword] = values
                index = inner
        if "VIARULE" in params:
            shapes = via_shapes_from_rule(params, int)
        return shapes

    def via(self, name, x, y):
        shapes = self.vias.get(name)
        if shapes is None:
            shapes = self.tech.vias.get(name)
        if shapes is None:
            raise WiringError(f"via {name} is defined neither in the DEF nor in the LEF")
        return [(layer, x1 + x, y1 + y, x2 + x, y2 + y) for layer, x1, y1, x2, y2 in shapes]

    def width(self, layer, rule):
        if rule is not None:
            width, extension, _ = self.rules.get(rule, {}).get(layer, (None, None, None))
            if width is not None:
                return width, extension if extension is not None else width // 2
        width = self.tech.layer_width.get(layer)
        if width is None:
            raise WiringError(f"layer {layer} has no width in the LEF")
        return width, width // 2

    def segment(self, layer, width, start, end, special):
        (x1, y1, ext1), (x2, y2, ext2) = start, end
        half = width // 2
        if width % 2 and not special:
            raise WiringError(f"odd wire width {width} on {layer}")
        if not special:
            ext1 = half if ext1 is None else ext1
            ext2 = half if ext2 is None else ext2
        else:
            ext1 = 0 if ext1 is None else ext1
            ext2 = 0 if ext2 is None else ext2
        if (x1, y1) == (x2, y2):
            if special:
                return None
            return (layer, x1 - half, y1 - half, x1 + half, y1 + half)
        if x1 == x2:
            if y1 > y2:
                (y1, ext1), (y2, ext2) = (y2, ext2), (y1, ext1)
            return (layer, x1 - half, y1 - ext1, x1 + half, y2 + ext2)
        if y1 == y2:
            if x1 > x2:
                (x1, ext1), (x2, ext2) = (x2, ext2), (x1, ext1)
            return (layer, x1 - ext1, y1 - half, x2 + ext2, y1 + half)
        raise WiringError(f"diagonal wire on {layer}")

    def net_items(self, text, special):
        """Rectangles and via placements of every wire, patch and via of one
        net record. A via comes back as ("VIA", name, x, y)."""
        _, options, wiring = record_parts(text)
        rule = options.get("NONDEFAULTRULE", [None])[0] if not special else None
        items = []
        for start, end in wiring:
            self.wiring_items(text[start:end].split(), rule, special, items)
        return items

    def flatten(self, items):
        shapes = []
        for item in items:
            if item[0] == "VIA":
                shapes.extend(self.via(*item[1:]))
            else:
                shapes.append(item)
        return shapes

    def wiring_items(self, words, rule, special, items):
        index = 0
        while index < len(words):
            if words[index] == "+" and words[index + 1] in WIRING_STATUS:
                index += 3 if words[index + 1] == "SHIELD" else 2
                if index < len(words) and words[index] != "+":
                    index = self.path_items(words, index, rule, special, items)
                continue
            if words[index] == "+" and words[index + 1] == "RECT":
                layer = words[index + 2]
                inner = index + 3
                if words[inner] == "+" and words[inner + 1] == "MASK":
                    inner += 3
                x1, y1, x2, y2 = (int(words[inner + offset]) for offset in (1, 2, 5, 6))
                items.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                index = inner + 8
                continue
            if words[index] == "+" and words[index + 1] == "VIA":
                name = words[index + 2]
                inner = index + 3
                if words[inner] in ROTATIONS:
                    raise WiringError(f"rotated via {name} is not supported")
                if words[inner] == "N":
                    inner += 1
                while inner < len(words) and words[inner] == "(":
                    items.append(("VIA", name, int(words[inner + 1]), int(words[inner + 2])))
                    inner += 4
                index = inner
                continue
            if words[index] == "NEW":
                index = self.path_items(words, index + 1, rule, special, items)
                continue
            raise WiringError(f"unexpected {' '.join(words[index:index + 3])} in wiring")

    def path_items(self, words, index, rule, special, items):
        layer = words[index]
        index += 1
        path_rule = rule
        width = extension = None
        if special:
            width = int(words[index])
            index += 1
        while index < len(words):
            word = words[index]
            if word == "TAPER":
                path_rule = None
                index += 1
            elif word == "TAPERRULE":
                path_rule = words[index + 1]
                index += 2
            elif word == "STYLE" or (word == "+" and words[index + 1] == "STYLE"):
                raise WiringError("wire STYLE is not supported")
            elif word == "+" and words[index + 1] in ("SHAPE", "MASK"):
                index += 3
            elif word == "MASK":
                index += 2
            else:
                break
        if not special:
            width, extension = self.width(layer, path_rule)
        previous = None
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                point_ext = int(values[2]) if len(values) > 2 else None
                if not special and point_ext is None:
                    point_ext = extension
                if previous is not None and previous[3]:
                    shape = self.segment(layer, width, previous[:3], (x, y, point_ext), special)
                    if shape is not None:
                        items.append(shape)
                previous = (x, y, point_ext, True)
                index = close + 1
            elif word == "VIRTUAL":
                close = words.index(")", index)
                values = words[index + 2:close]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                previous = (x, y, None, False)
                index = close + 1
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                x, y = previous[0], previous[1]
                items.append((layer, x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)))
                index += 7
            elif word == "MASK":
                index += 2
            elif word in ("NEW", "+", ";"):
                break
            elif word == "DO":
                columns, rows = int(words[index + 1]), int(words[index + 3])
                step_x, step_y = int(words[index + 5]), int(words[index + 6])
                last = items[-1]
                for column in range(columns):
                    for row in range(rows):
                        if column or row:
                            items.append(("VIA", last[1], last[2] + column * step_x, last[3] + row * step_y))
                index += 7
            else:
                index += 1
                if index < len(words) and words[index] in ROTATIONS:
                    raise WiringError(f"rotated via {word} is not supported")
                if index < len(words) and words[index] == "N":
                    index += 1
                items.append(("VIA", word, previous[0], previous[1]))
                bottom, top = self.tech.via_layers(word, self.vias)
                if layer == bottom:
                    layer = top
                elif layer == top:
                    layer = bottom
                else:
                    raise WiringError(f"via {word} does not touch {layer}")
                if not special:
                    width, extension = self.width(layer, path_rule)
                previous = (previous[0], previous[1], extension if not special else None, True)
        return index


def canonical(shapes):
    """The union of rectangles per layer, as bands of disjoint x intervals.

    Two nets cover exactly the same metal and cuts when their canonical forms
    are equal, however the shapes were split or overlapped."""
    by_layer = {}
    for layer, x1, y1, x2, y2 in shapes:
        if x1 < x2 and y1 < y2:
            by_layer.setdefault(layer, []).append((x1, y1, x2, y2))
    result = {}
    for layer, rects in by_layer.items():
        rects.sort(key=lambda rect: rect[1])
        edges = sorted({rect[1] for rect in rects} | {rect[3] for rect in rects})
        bands = []
        active = []
        next_rect = 0
        for low, high in zip(edges, edges[1:]):
            while next_rect < len(rects) and rects[next_rect][1] <= low:
                active.append(rects[next_rect])
                next_rect += 1
            active = [rect for rect in active if rect[3] > low]
            intervals = []
            for x1, _, x2, _ in sorted(active):
                if intervals and x1 <= intervals[-1][1]:
                    if x2 > intervals[-1][1]:
                        intervals[-1][1] = x2
                else:
                    intervals.append([x1, x2])
            if not intervals:
                continue
            intervals = tuple(tuple(interval) for interval in intervals)
            if bands and bands[-1][1] == low and bands[-1][2] == intervals:
                bands[-1][1] = high
            else:
                bands.append([low, high, intervals])
        result[layer] = tuple(tuple(band) for band in bands)
    return result


# INPUTS

def default_lefs():
    """The platform's technology LEF, which holds every via and wire width
    that signal wiring uses. Cell and macro LEFs add none."""
    if "FLOW_HOME" not in os.environ:
        sys.exit("give the technology LEF with --lef, or set FLOW_HOME")
    return [os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/asap7_tech_1x_201209.lef")]


def read_net_list(path):
    names = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            names.extend(words)
    if len(set(names)) != len(names):
        sys.exit(f"{path} names a net twice")
    return set(names)


# SCRATCH DEF

def held_record(name, connections, options, items, tech, vias):
    """A held net as a special net: every metal shape as a rectangle, and
    every via as a one-point path from its lower layer."""
    lines = []
    line = f"    - {name}"
    for instance, pin in connections:
        connection = f" ( {instance} {pin} )"
        if len(line) + len(connection) > 200:
            lines.append(line)
            line = "     "
        line += connection
    lines.append(line + f" + USE {options.get('USE', ['SIGNAL'])[0]}")
    via_lines = []
    for item in items:
        if item[0] == "VIA":
            _, via, x, y = item
            bottom, _ = tech.via_layers(via, vias)
            keyword = "+ FIXED" if not via_lines else "  NEW"
            via_lines.append(f"      {keyword} {bottom} 0 ( {x} {y} ) {via}")
        else:
            layer, x1, y1, x2, y2 = item
            lines.append(f"      + FIXED + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    return "\n".join(lines + via_lines) + " ;\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--route", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append")
    parser.add_argument("--rule-keepout", nargs="*", default=[], metavar="LAYER",
                        help="routing layers on which a held net's non-default spacing is kept by blockages")
    args = parser.parse_args()

    route = read_net_list(args.route)
    def_file = DefFile(args.def_path)
    tech = read_lef(args.lef or default_lefs(), def_file.units)
    geometry = Geometry(tech, def_file)

    # SPLIT THE NETS
    kept = []
    held = []
    keepouts = []
    found = set()
    for _, _, text in def_file.records("NETS"):
        name = record_name(text)
        connections, options, wiring = record_parts(text)
        if name in route:
            found.add(name)
            kept.append(strip_wiring(text, wiring))
        elif options.get("USE", ["SIGNAL"])[0] in POWER_USES or (not wiring and len(connections) < 2):
            kept.append(text)
        else:
            items = geometry.net_items(text, special=False)
            held.append(held_record(name, connections, options, items, tech, geometry.vias))

            # A special net carries no non-default rule, so the router would
            # keep only the default spacing from a held clock wire. A
            # blockage grown by the difference keeps the rule's.
            rule = options.get("NONDEFAULTRULE")
            if rule and args.rule_keepout:
                for layer, x1, y1, x2, y2 in geometry.flatten(items):
                    if layer not in args.rule_keepout:
                        continue
                    spacing = geometry.rules.get(rule[0], {}).get(layer, (None, None, None))[2]
                    if spacing is None or layer not in tech.layer_spacing:
                        sys.exit(f"hold_nets: no spacing of {rule[0]} or of the layer on {layer}")
                    grow = spacing - tech.layer_spacing[layer]
                    if grow > 0:
                        keepouts.append(f"    - LAYER {layer} RECT ( {x1 - grow} {y1 - grow} ) ( {x2 + grow} {y2 + grow} ) ;\n")
    missing = sorted(route - found)
    if missing:
        sys.exit("hold_nets: not in the NETS section: " + " ".join(missing))

    # WRITE
    text = def_file.text
    nets_header, _, nets_end, _ = def_file.sections["NETS"]
    special_count = len(def_file.records("SPECIALNETS")) + len(held)
    pieces = []
    if "SPECIALNETS" in def_file.sections:
        special_header, special_start, special_end, _ = def_file.sections["SPECIALNETS"]
        pieces += [text[:special_header], f"SPECIALNETS {special_count} ;\n", text[special_start:special_end],
                   "".join(held), text[special_end:nets_header]]
    else:
        pieces += [text[:nets_header], f"SPECIALNETS {special_count} ;\n", "".join(held), "END SPECIALNETS\n"]
    pieces += [f"NETS {len(kept)} ;\n", "".join(kept), text[nets_end:]]
    if keepouts:
        if "BLOCKAGES" in def_file.sections:
            sys.exit("hold_nets: the design has blockages of its own, which the keep-outs would have to join")
        special_at = pieces.index(f"SPECIALNETS {special_count} ;\n")
        pieces.insert(special_at, f"BLOCKAGES {len(keepouts)} ;\n" + "".join(keepouts) + "END BLOCKAGES\n")
    with open(args.out, "w") as handle:
        handle.write("".join(pieces))
    print(f"hold_nets: {len(held)} nets held, {len(keepouts)} blockages keep non-default spacing on "
          f"{' '.join(args.rule_keepout) or 'no layer'}, {len(route)} to route, "
          f"{len(kept) - len(route)} others without wiring left as they are")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_abstract.py
# Supply columns and blockages of the block's abstract
# ------------------------------------------------------------------------------
"""Usage: check_abstract.py ABSTRACT_LEF TECHNOLOGY_LEF"""

import re
import sys

LOWER_LAYERS = [f"M{index}" for index in range(1, 9)]
TOP_LAYER = "M9"
SUPPLY_USES = ("POWER", "GROUND")


def fail(message, status=2):
    print(f"FAIL  {message}")
    sys.exit(status)


def tokens_of(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"missing input {error.filename}")
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokens_of(path)
        self.position = 0

    def next(self):
        if self.position >= len(self.tokens):
            fail(f"{self.path} ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def number(self, word):
        try:
            return float(word)
        except ValueError:
            fail(f"{self.path}: '{word}' is not a number")


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

def read_geometry(reader, shapes):
    """Shapes by layer up to END; RECT as (x1, y1, x2, y2), POLYGON as ('polygon', box)."""
    layer = None
    while True:
        if reader.peek() == "END":
            reader.next()
            return
        words = reader.statement()
        if not words:
            fail(f"{reader.path}: empty statement in a geometry")
        keyword, arguments = words[0], words[1:]
        if arguments[:1] == ["MASK"]:
            arguments = arguments[2:]
        if keyword == "LAYER":
            layer = arguments[0]
            shapes.setdefault(layer, [])
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                fail(f"{reader.path}: {keyword} before any LAYER")
            values = [reader.number(word) for word in arguments]
            if keyword == "RECT":
                if len(values) != 4:
                    fail(f"{reader.path}: RECT with {len(values)} values")
                x1, y1, x2, y2 = values
                shapes[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                if len(values) < 6 or len(values) % 2:
                    fail(f"{reader.path}: POLYGON with {len(values)} values")
                xs, ys = values[0::2], values[1::2]
                shapes[layer].append(("polygon", (min(xs), min(ys), max(xs), max(ys))))
        elif keyword in ("WIDTH", "CLASS", "PATH", "VIA", "DESIGNRULEWIDTH", "SPACING", "EXCEPTPGNET"):
            continue
        else:
            fail(f"{reader.path}: unparsed geometry statement {keyword}")


def read_pin(reader, name):
    pin = {"name": name, "use": "SIGNAL", "shapes": {}}
    while True:
        if reader.peek() == "END":
            reader.next()
            if reader.next() != name:
                fail(f"{reader.path}: PIN {name} does not end with its name")
            return pin
        if reader.peek() == "PORT":
            reader.next()
            read_geometry(reader, pin["shapes"])
            continue
        words = reader.statement()
        if not words:
            fail(f"{reader.path}: empty statement in PIN {name}")
        if words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] in ("DIRECTION", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                          "MUSTJOIN", "PROPERTY") or words[0].startswith("ANTENNA"):
            continue
        else:
            fail(f"{reader.path}: unparsed statement {words[0]} in PIN {name}")


def read_macro(reader, name):
    macro = {"name": name, "origin": (0.0, 0.0), "size": None, "pins": [], "obstructions": {}}
    while True:
        keyword = reader.peek()
        if keyword == "END":
            reader.next()
            if reader.next() != name:
                fail(f"{reader.path}: MACRO {name} does not end with its name")
            return macro
        if keyword == "PIN":
            reader.next()
            pin_name = reader.next()
            macro["pins"].append(read_pin(reader, pin_name))
            continue
        if keyword == "OBS":
            reader.next()
            read_geometry(reader, macro["obstructions"])
            continue
        words = reader.statement()
        if not words:
            fail(f"{reader.path}: empty statement in MACRO {name}")
        if words[0] == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                fail(f"{reader.path}: SIZE of {name} not understood")
            macro["size"] = (reader.number(words[1]), reader.number(words[3]))
        elif words[0] == "ORIGIN":
            if len(words) != 3:
                fail(f"{reader.path}: ORIGIN of {name} not understood")
            macro["origin"] = (reader.number(words[1]), reader.number(words[2]))
        elif words[0] in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "FIXEDMASK", "PROPERTY",
                          "DENSITY"):
            continue
        else:
            fail(f"{reader.path}: unparsed statement {words[0]} in MACRO {name}")


def read_abstract(path):
    reader = Reader(path)
    macros = []
    units = 1000
    while reader.peek() is not None:
        keyword = reader.peek()
        if keyword == "END":
            reader.next()
            if reader.next() != "LIBRARY":
                fail(f"{path}: END outside a statement")
            break
        if keyword == "MACRO":
            reader.next()
            macros.append(read_macro(reader, reader.next()))
            continue
        if keyword == "UNITS":
            reader.next()
            while reader.peek() != "END":
                words = reader.statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    units = int(reader.number(words[2]))
            reader.next()
            if reader.next() != "UNITS":
                fail(f"{path}: UNITS does not end")
            continue
        words = reader.statement()
        if words[0] not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            fail(f"{path}: unparsed statement {words[0]}")
    if reader.peek() is not None:
        fail(f"{path}: text after END LIBRARY")
    if not macros:
        fail(f"{path} holds no MACRO")
    return macros, units


# ------------------------------------------------------------------------------
# Technology spacing of the top layer
# ------------------------------------------------------------------------------

def read_spacing(path):
    """Widths, run lengths and spacing rows of the top layer's SPACINGTABLE."""
    tokens = tokens_of(path)
    try:
        start = next(index for index in range(len(tokens) - 1)
                     if tokens[index] == "LAYER" and tokens[index + 1] == TOP_LAYER)
        end = next(index for index in range(start, len(tokens) - 1)
                   if tokens[index] == "END" and tokens[index + 1] == TOP_LAYER)
    except StopIteration:
        fail(f"{path} has no layer {TOP_LAYER}")
    layer = tokens[start:end]
    if "SPACINGTABLE" not in layer:
        fail(f"{path}: layer {TOP_LAYER} has no SPACINGTABLE")
    table = layer[layer.index("SPACINGTABLE") + 1:]
    table = table[:table.index(";")]
    if not table or table[0] != "PARALLELRUNLENGTH":
        fail(f"{path}: the SPACINGTABLE of {TOP_LAYER} is not a PARALLELRUNLENGTH table")
    try:
        lengths = []
        index = 1
        while table[index] != "WIDTH":
            lengths.append(float(table[index]))
            index += 1
        rows = []
        while index < len(table):
            if table[index] != "WIDTH":
                raise ValueError(table[index])
            values = [float(word) for word in table[index + 1:index + 2 + len(lengths)]]
            if len(values) != len(lengths) + 1:
                raise ValueError("short row")
            rows.append((values[0], values[1:]))
            index += 2 + len(lengths)
    except (ValueError, IndexError) as error:
        fail(f"{path}: SPACINGTABLE of {TOP_LAYER} not understood ({error})")
    if not lengths or not rows:
        fail(f"{path}: SPACINGTABLE of {TOP_LAYER} is empty")
    return lengths, rows


def spacing_for(width, length, table):
    lengths, rows = table
    row = [values for row_width, values in rows if row_width <= width][-1]
    column = max(index for index, run in enumerate(lengths) if run <= length)
    return row[column]


# ------------------------------------------------------------------------------
# Areas on a grid of the shapes' edges
# ------------------------------------------------------------------------------

def uncovered_area(outline, covering):
    """Area of the outline that no box of covering reaches."""
    x1, y1, x2, y2 = outline
    xs = sorted({x1, x2} | {min(max(box[i], x1), x2) for box in covering for i in (0, 2)})
    ys = sorted({y1, y2} | {min(max(box[i], y1), y2) for box in covering for i in (1, 3)})
    area = 0
    for west, east in zip(xs, xs[1:]):
        for south, north in zip(ys, ys[1:]):
            if not any(box[0] <= west and east <= box[2] and box[1] <= south and north <= box[3] for box in covering):
                area += (east - west) * (north - south)
    return area


def overlap(first, second):
    west, south = max(first[0], second[0]), max(first[1], second[1])
    east, north = min(first[2], second[2]), min(first[3], second[3])
    return (east - west) * (north - south) if east > west and north > south else 0


# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------

if len(sys.argv) != 3:
    fail("usage: check_abstract.py ABSTRACT_LEF TECHNOLOGY_LEF")
abstract_path, technology_path = sys.argv[1:]

macros, units = read_abstract(abstract_path)
spacing_table = read_spacing(technology_path)


def grid(value):
    return round(value * units)


failures = []
figures = {"supply_straps": 0, "column_overlaps": 0, "lower_layers_blocked": 0, "m9_open_outside_columns_um2": 0.0}
spacings = set()
column_widths = []
openings = []

for macro in macros:
    name = macro["name"]
    if macro["size"] is None:
        fail(f"{abstract_path}: MACRO {name} has no SIZE")
    origin_x, origin_y = macro["origin"]
    width, height = macro["size"]
    outline = tuple(grid(value) for value in (-origin_x, -origin_y, width - origin_x, height - origin_y))

    # Lower layers over the whole outline
    for layer in LOWER_LAYERS:
        boxes = [tuple(grid(value) for value in shape) for shape in macro["obstructions"].get(layer, [])
                 if shape[0] != "polygon"]
        open_area = uncovered_area(outline, boxes) / units ** 2
        if not boxes:
            failures.append(f"MACRO {name} has no {layer} obstruction")
        elif open_area > 0:
            failures.append(f"{layer} obstruction of MACRO {name} leaves {open_area:.3f} um2 of the outline open")
        else:
            figures["lower_layers_blocked"] += 1

    # Supply columns
    columns = []
    for pin in macro["pins"]:
        if pin["use"] not in SUPPLY_USES:
            continue
        for shape in pin["shapes"].get(TOP_LAYER, []):
            box = shape[1] if shape[0] == "polygon" else shape
            strap_width = min(box[2] - box[0], box[3] - box[1])
            strap_length = max(box[2] - box[0], box[3] - box[1])
            spacing = spacing_for(strap_width, strap_length, spacing_table)
            spacings.add(spacing)
            column = (max(grid(box[0] - spacing), outline[0]), outline[1],
                      min(grid(box[2] + spacing), outline[2]), outline[3])
            columns.append((pin["name"], box, column))
            column_widths.append((column[2] - column[0]) / units)
    if not columns:
        failures.append(f"MACRO {name} has no supply pin ({' or '.join(SUPPLY_USES)}) on {TOP_LAYER}")
        continue
    figures["supply_straps"] += len(columns)

    # Openings
    merged = []
    for column in sorted(column[2] for column in columns):
        if merged and column[0] <= merged[-1][2]:
            merged[-1] = (merged[-1][0], merged[-1][1], max(merged[-1][2], column[2]), merged[-1][3])
        else:
            merged.append(column)
    openings.extend(merged)

    # Top layer obstructions against the columns. A polygon is taken as its
    # bounding box here and not counted as cover below, so that it can fail a
    # good abstract but never pass a bad one.
    top_obstructions = macro["obstructions"].get(TOP_LAYER, [])
    for shape in top_obstructions:
        box = shape[1] if shape[0] == "polygon" else shape
        grid_box = tuple(grid(value) for value in box)
        for pin_name, strap, column in columns:
            if overlap(grid_box, column):
                figures["column_overlaps"] += 1
                if figures["column_overlaps"] <= 10:
                    failures.append(f"{TOP_LAYER} obstruction {' '.join(f'{value:g}' for value in box)} overlaps the "
                                    f"column of {pin_name} at x {strap[0]:g} to {strap[2]:g} "
                                    f"(x {column[0] / units:g} to {column[2] / units:g})")

    # Top layer open only in the columns
    top_boxes = [tuple(grid(value) for value in shape) for shape in top_obstructions if shape[0] != "polygon"]
    open_area = uncovered_area(outline, top_boxes + merged) / units ** 2
    figures["m9_open_outside_columns_um2"] += open_area
    if open_area > 0:
        failures.append(f"{TOP_LAYER} of MACRO {name} is open over {open_area:.3f} um2 outside the supply columns")

for spacing in sorted(spacings):
    print(f"info  {TOP_LAYER} spacing {spacing:g} um beside the supply straps, from {technology_path}")
if openings:
    print(f"info  {TOP_LAYER} open at x " + ", ".join(f"{opening[0] / units:g} to {opening[2] / units:g}"
                                                   for opening in openings)
          + f", each from y {openings[0][1] / units:g} to {openings[0][3] / units:g}")
if figures["column_overlaps"] > 10:
    failures.append(f"{figures['column_overlaps'] - 10} more overlaps not listed")

print(f"gmp_port_own:abstract_supply_straps {figures['supply_straps']} supply shapes on {TOP_LAYER} in {abstract_path}")


def span(values):
    low, high = min(values), max(values)
    return f"{low:g}" if low == high else f"{low:g} to {high:g}"


if spacings:
    print(f"gmp_port_own:abstract_column_spacing_um {span(spacings)} each side of a strap")
    print(f"gmp_port_own:abstract_column_width_um {span(column_widths)} for each strap, strap and spacing")
print(f"gmp_port_own:abstract_m9_openings {len(openings)} M9 openings, neighbouring columns joined")
print(f"gmp_port_own:abstract_column_overlaps {figures['column_overlaps']} overlaps of an {TOP_LAYER} obstruction "
      "with a supply column")
print(f"gmp_port_own:abstract_m9_open_outside_columns_um2 {figures['m9_open_outside_columns_um2']:g}")
print(f"gmp_port_own:abstract_lower_layers_blocked {figures['lower_layers_blocked']} of "
      f"{len(LOWER_LAYERS) * len(macros)} layers M1 to M8 over the whole outline")

if failures:
    for failure in failures:
        print(f"FAIL  {failure}")
    sys.exit(1)

print(f"PASS  {figures['supply_straps']} supply columns free of {TOP_LAYER} obstruction from edge to edge, "
      f"M1 to M8 blocked over the outline")
print("abstract: PASS")

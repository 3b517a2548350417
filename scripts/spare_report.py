#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_report.py
# Spare cells of a layout by kind, region and reach
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="DEF of the layout")
parser.add_argument("--lef", action="append", default=[], required=True)
parser.add_argument("--base", help="DEF of the release that the spares were placed in (ECO mode)")
parser.add_argument("--reach", type=float, default=15.0)
arguments = parser.parse_args()

failures = 0
pending = []


def abort(message):
    print(f"FAIL  {message}")
    sys.exit(2)


def judge(ok, key, figure, text):
    global failures
    if ok:
        print(f"PASS  {text}")
    else:
        print(f"FAIL  {text}")
        failures += 1
        pending.append(f"gmp_port_own:{key} {figure} {text}")


def note(text):
    print(f"info  {text}")


# ------------------------------------------------------------------------------
# Cell views
# ------------------------------------------------------------------------------

# Size, class and signal pins of every master.
masters = {}
for path in arguments.lef:
    try:
        with open(path) as lef:
            macro = None
            pin = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": None, "inputs": set(), "outputs": set()}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    direction = None
                    use = "SIGNAL"
                elif words[0] == "DIRECTION" and pin is not None:
                    direction = words[1]
                elif words[0] == "USE" and pin is not None:
                    use = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if use in ("SIGNAL", "CLOCK") and direction == "INPUT":
                        macro["inputs"].add(pin)
                    elif use in ("SIGNAL", "CLOCK") and direction == "OUTPUT":
                        macro["outputs"].add(pin)
                    pin = None
    except OSError as error:
        abort(f"missing input {path}: {error.strerror}")
if not masters:
    abort("no cell read from the LEF files")

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

statement_sections = {"COMPONENTS", "REGIONS", "GROUPS", "PINS"}


def read_def(path):
    layout = {"units": None, "cells": {}, "regions": {}, "groups": {}, "nets": {}, "pin_net": {}, "ports": {}}
    sections = set()
    try:
        handle = open(path)
    except OSError as error:
        abort(f"missing input {path}: {error.strerror}")
    section = None
    statement = []
    net = None
    wiring = False
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    layout["units"] = float(words[3])
                elif words[0] in statement_sections | {"NETS"}:
                    section = words[0]
                    sections.add(section)
                    statement = []
                    net = None
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "NETS":
                # Connections come before the first option; routing after it
                # holds points in parentheses too.
                if words[0] == "-":
                    net = words[1]
                    layout["nets"][net] = []
                    wiring = False
                    words = words[2:]
                if net is None:
                    abort(f"{path}: net statement without a name: {line.strip()}")
                if not wiring:
                    for index, word in enumerate(words):
                        if word in ("+", ";"):
                            wiring = True
                            break
                    tokens = words[:index] if wiring else words
                    found = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(tokens))
                    for inst, pin in found:
                        layout["nets"][net].append((inst, pin))
                        if inst == "PIN":
                            layout["ports"][pin] = net
                        else:
                            layout["pin_net"][(inst, pin)] = net
                if words and words[-1] == ";":
                    net = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            parse_statement(layout, section, statement, path)
            statement = []
    for needed in ("COMPONENTS", "NETS"):
        if needed not in sections:
            abort(f"{path}: no {needed} section")
    if not layout["units"]:
        abort(f"{path}: no UNITS DISTANCE MICRONS")
    return layout


def parse_statement(layout, section, words, path):
    if words[0] != "-":
        abort(f"{path}: {section} statement not understood: {' '.join(words[:8])}")
    name = words[1]
    if section == "COMPONENTS":
        master = words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
        if master not in masters:
            abort(f"{path}: component {name} of master {master}, which no LEF holds")
        layout["cells"][name] = {"master": master, "place": place}
    elif section == "REGIONS":
        points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(words))
        boxes = []
        for first, second in zip(points[0::2], points[1::2]):
            boxes.append(tuple(float(value) for value in first + second))
        layout["regions"][name] = boxes
    elif section == "GROUPS":
        members = []
        region = None
        for index, word in enumerate(words[2:], 2):
            if word == "+":
                if words[index + 1] == "REGION":
                    region = words[index + 2]
                break
            if word != ";":
                members.append(word)
        layout["groups"][name] = {"members": members, "region": region}


# ------------------------------------------------------------------------------
# Cells and spares
# ------------------------------------------------------------------------------

kind_patterns = [
    ("inv", r"^INV"), ("buf", r"^BUF"), ("nand2", r"^NAND2x"), ("nor2", r"^NOR2x"), ("xor2", r"^XOR2x"),
    ("aoi22", r"^AOI22x"), ("oai22", r"^OAI22x"), ("tiehi", r"^TIEHI"), ("tielo", r"^TIELO"),
    ("dffh", r"^DFFHQNx"), ("dffl", r"^DFFLQNx"),
]
kinds = [kind for kind, pattern in kind_patterns]

# Both flop kinds count as one for the reach: a fix takes the edge it needs
# from the channel or the other rising-edge flops.
reach_kinds = ["inv", "buf", "nand2", "nor2", "xor2", "aoi22", "oai22", "tiehi", "tielo", "flop"]
spare_name = re.compile(r"^spare_([a-z]+[0-9]*)_([a-z0-9]+)_([a-z0-9]+)_(\d+)$")
domain_clock = {"receive": "clk_rx", "transmit": "clk_tx", "config": "clk_cfg"}


def master_kind(master):
    for kind, pattern in kind_patterns:
        if re.match(pattern, master):
            return kind
    return None


def reach_kind(kind):
    return "flop" if kind in ("dffh", "dffl") else kind


def is_logic(name, cell):
    view = masters[cell["master"]]
    if view["class"].startswith("BLOCK") or view["class"].startswith("PAD"):
        return False
    if view["class"] in ("CORE WELLTAP", "CORE SPACER") or view["class"].startswith("ENDCAP"):
        return False
    return not re.match(r"^(TAPCELL|FILLER|DECAP|FILLCELL)", cell["master"])


def centre(layout, cell):
    if cell["place"] is None:
        return None
    x, y, orient = cell["place"]
    width, height = masters[cell["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    units = layout["units"]
    return (x / units + width / 2, y / units + height / 2)


def place_text(layout, cell):
    x, y, orient = cell["place"]
    return f"({x / layout['units']:.3f}, {y / layout['units']:.3f}) {orient}"


def cell_area(cell):
    width, height = masters[cell["master"]]["size"]
    return width * height


def spares_of(layout, path):
    found = {}
    for name, cell in layout["cells"].items():
        if not name.startswith("spare_"):
            continue
        match = spare_name.match(name)
        if not match:
            abort(f"{path}: spare name {name} not understood (spare_REGION_GROUP_KIND_N)")
        region, group, kind, index = match.groups()
        if kind not in kinds:
            abort(f"{path}: spare {name} of an unknown kind {kind}")
        if cell["place"] is None:
            abort(f"{path}: spare {name} is not placed")
        found[name] = {"region": region, "group": group, "kind": kind, "master_kind": master_kind(cell["master"]),
                       "cell": cell}
    return found


def driver_of(layout, net):
    for inst, pin in layout["nets"].get(net, []):
        if inst == "PIN":
            continue
        cell = layout["cells"].get(inst)
        if cell and pin in masters[cell["master"]]["outputs"]:
            return inst, pin
    return None


def loads_of(layout, net):
    loads = []
    for inst, pin in layout["nets"].get(net, []):
        if inst == "PIN":
            loads.append((inst, pin))
            continue
        cell = layout["cells"].get(inst)
        if cell and pin not in masters[cell["master"]]["outputs"]:
            loads.append((inst, pin))
    return loads


# Clock of a pin: through buffers and inverters up to a clock mux or a port.
def clock_of(layout, inst, pin):
    net = layout["pin_net"].get((inst, pin))
    for step in range(64):
        if net is None:
            return "none"
        driver = driver_of(layout, net)
        if driver is None:
            ports = [port for port, port_net in layout["ports"].items() if port_net == net]
            return ports[0] if ports else "undriven"
        driver_inst = driver[0]
        master = layout["cells"][driver_inst]["master"]
        if re.match(r"^(BUF|INV|CKINV|HB)", master):
            net = layout["pin_net"].get((driver_inst, "A"))
            continue
        match = re.search(r"u_clock_mux_(\w+)\.", driver_inst)
        return f"clk_{match.group(1)}" if match else driver_inst
    return "loop"


def build_pin_index(layout):
    index = defaultdict(dict)
    for (inst, pin), net in layout["pin_net"].items():
        index[inst][pin] = net
    layout["pins_of"] = index


# Tie-off of a spare: every input but the clock on a net that the group's own
# tie cell drives, and the clock connected.
def tie_fault(layout, name, spare):
    own_ties = {f"spare_{spare['region']}_{spare['group']}_tiehi", f"spare_{spare['region']}_{spare['group']}_tielo"}
    pins = layout["pins_of"].get(name, {})
    for pin in sorted(masters[spare["cell"]["master"]]["inputs"]):
        net = pins.get(pin)
        if net is None:
            return f"{pin} open"
        if pin == "CLK":
            continue
        driver = driver_of(layout, net)
        if driver is None or re.sub(r"_\d+$", "", driver[0]) not in own_ties:
            return f"{pin} on {net}"
    return None


def output_loads(layout, name, spare):
    outputs = masters[spare["cell"]["master"]]["outputs"]
    loads = []
    for pin, net in layout["pins_of"].get(name, {}).items():
        if pin in outputs:
            loads.extend(load for load in loads_of(layout, net) if load[0] != name)
    return loads


# Farthest logic cell from the nearest spare of each kind, by region.
def reach_figures(layout, logic_names, spare_names, channel_boxes):
    points = numpy.array([centre(layout, layout["cells"][name]) for name in logic_names])
    units = layout["units"]
    in_channel = numpy.zeros(len(points), dtype=bool)
    for x0, y0, x1, y1 in channel_boxes:
        in_channel |= ((points[:, 0] >= x0 / units) & (points[:, 0] < x1 / units)
                       & (points[:, 1] >= y0 / units) & (points[:, 1] < y1 / units))
    figures = {}
    for kind in reach_kinds:
        targets = [centre(layout, layout["cells"][name]) for name in spare_names if reach_kind(spare_names[name]) == kind]
        nearest = numpy.full(len(points), numpy.inf)
        if targets:
            targets = numpy.array(targets)
            for start in range(0, len(points), 4096):
                chunk = points[start:start + 4096]
                distance = numpy.sqrt(((chunk[:, None, :] - targets[None, :, :]) ** 2).sum(axis=2))
                nearest[start:start + 4096] = distance.min(axis=1)
        figures[kind] = {"nearest": nearest, "channel": in_channel}
    return figures


def channel_columns(layout):
    columns = defaultdict(list)
    for region, boxes in layout["regions"].items():
        if re.match(r"^store_slice_\d+$", region):
            for box in boxes:
                columns[box[0]].append(box)
    return [columns[edge] for edge in sorted(columns)]


# ------------------------------------------------------------------------------
# Release layout
# ------------------------------------------------------------------------------

layout = read_def(arguments.layout)
build_pin_index(layout)
spares = spares_of(layout, arguments.layout)
note(f"layout {arguments.layout}, {len(layout['cells'])} components, {len(layout['nets'])} nets, {len(spares)} spares")
if not spares:
    abort(f"{arguments.layout} holds no cell named spare_*")

mislabelled = [name for name, spare in spares.items() if spare["kind"] != spare["master_kind"]]
judge(not mislabelled, "spare_names", len(mislabelled),
      f"spares whose master differs from the kind in their name: {len(mislabelled)} {' '.join(mislabelled[:3])}")

# Counts by kind and region
logic_area = sum(cell_area(cell) for name, cell in layout["cells"].items()
                 if is_logic(name, cell) and name not in spares)
spare_area = sum(cell_area(spare["cell"]) for spare in spares.values())
regions = sorted({spare["region"] for spare in spares.values()}, key=lambda region: (region.rstrip("0123456789"),
                 int(re.sub(r"^\D+", "", region) or 0)))
groups = {(spare["region"], spare["group"]) for spare in spares.values()}
print(f"info  {'region':<10}" + "".join(f"{kind:>6}" for kind in kinds) + f"{'total':>7}{'groups':>7}")
for region in regions:
    counts = [sum(1 for spare in spares.values() if spare["region"] == region and spare["kind"] == kind) for kind in kinds]
    region_groups = sum(1 for group in groups if group[0] == region)
    print(f"info  {region:<10}" + "".join(f"{count:>6}" for count in counts) + f"{sum(counts):>7}{region_groups:>7}")
totals = [sum(1 for spare in spares.values() if spare["kind"] == kind) for kind in kinds]
print(f"info  {'total':<10}" + "".join(f"{count:>6}" for count in totals) + f"{sum(totals):>7}{len(groups):>7}")
note(f"spare area {spare_area:.1f} um2, {100 * spare_area / logic_area:.2f}% of {logic_area:.0f} um2 of other "
     f"standard cells (taps and fill left out)")

# Channel flops and fences
columns = channel_columns(layout)
channel_boxes = [box for column in columns for box in column]
region_of_group = {name: group["region"] for name, group in layout["groups"].items()}
member_of = {member: name for name, group in layout["groups"].items() for member in group["members"]}

if arguments.base is None:
    judge(bool(columns), "spare_channels", len(columns), f"store channel columns in the layout: {len(columns)}")
    missing = []
    for index, column in enumerate(columns):
        region = f"channel{index}"
        flops = sorted(f"{spare['kind']} {clock_of(layout, name, 'CLK')}" for name, spare in spares.items()
                       if spare["region"] == region and spare["kind"] in ("dffh", "dffl"))
        note(f"{region}: {sum(1 for spare in spares.values() if spare['region'] == region)} spares, "
             f"flops {', '.join(flops) if flops else 'none'}")
        if "dffl clk_rx" not in flops or "dffh clk_tx" not in flops:
            missing.append(region)
    judge(not missing, "spare_channel_flops", len(missing),
          f"channels without a falling-edge flop on clk_rx and a rising-edge flop on clk_tx: {len(missing)} "
          f"{' '.join(missing[:4])}")

    outside = []
    for name, spare in spares.items():
        if not spare["region"].startswith("channel"):
            continue
        group = member_of.get(name)
        region = region_of_group.get(group)
        boxes = layout["regions"].get(region, [])
        x, y = centre(layout, spare["cell"])
        units = layout["units"]
        inside = any(x0 / units <= x < x1 / units and y0 / units <= y < y1 / units for x0, y0, x1, y1 in boxes)
        if not region or not re.match(r"^store_slice_\d+$", region) or not inside:
            outside.append(name)
    judge(not outside, "spare_fences", len(outside),
          f"channel spares outside the fence group that holds them: {len(outside)} {' '.join(outside[:3])}")

    wrong_clock = []
    for name, spare in spares.items():
        if spare["region"] in domain_clock and spare["kind"] in ("dffh", "dffl"):
            clock = clock_of(layout, name, "CLK")
            if clock != domain_clock[spare["region"]] or spare["kind"] != "dffh":
                wrong_clock.append(f"{name} ({spare['kind']} {clock})")
    judge(not wrong_clock, "spare_clocks", len(wrong_clock),
          f"south spare flops not on a rising edge of their region's clock: {len(wrong_clock)} {' '.join(wrong_clock[:3])}")

    untied = []
    driving = []
    for name, spare in spares.items():
        if spare["kind"] in ("tiehi", "tielo"):
            continue
        fault = tie_fault(layout, name, spare)
        if fault:
            untied.append(f"{name} ({fault})")
        if output_loads(layout, name, spare):
            driving.append(name)
    judge(not untied, "spare_tie_off", len(untied),
          f"spares with an input off their group's tie cells: {len(untied)} {' '.join(untied[:3])}")
    judge(not driving, "spare_outputs", len(driving),
          f"spares whose output drives a load: {len(driving)} {' '.join(driving[:3])}")

    # Reach of every kind from every logic cell
    logic_names = [name for name, cell in layout["cells"].items() if is_logic(name, cell) and name not in spares]
    unplaced = [name for name in logic_names if layout["cells"][name]["place"] is None]
    if unplaced:
        abort(f"{len(unplaced)} logic cells are not placed, such as {unplaced[0]}")
    figures = reach_figures(layout, logic_names, {name: spare["kind"] for name, spare in spares.items()}, channel_boxes)
    for kind in reach_kinds:
        nearest = figures[kind]["nearest"]
        channel = figures[kind]["channel"]
        worst = int(numpy.argmax(nearest))
        far = int((nearest > arguments.reach).sum())
        south_max = float(nearest[~channel].max()) if (~channel).any() else 0.0
        channel_max = float(nearest[channel].max()) if channel.any() else 0.0
        judge(far == 0, f"spare_distance_{kind}", f"{nearest[worst]:.2f}",
              f"{kind}: logic cells farther than {arguments.reach:g} um from a spare {far} of {len(nearest)}, "
              f"farthest {nearest[worst]:.2f} um ({logic_names[worst]}), south {south_max:.2f}, channels {channel_max:.2f}")

# ------------------------------------------------------------------------------
# ECO layout
# ------------------------------------------------------------------------------

# A used spare has become logic and may change. Every other one keeps its
# master, place and tie-off, and the reach is a figure only, since the
# neighbours of a used spare find the next one a pitch away.
else:
    base = read_def(arguments.base)
    build_pin_index(base)
    base_spares = spares_of(base, arguments.base)
    if not base_spares:
        abort(f"the base {arguments.base} holds no cell named spare_*")
    note(f"base {arguments.base}, {len(base_spares)} spares")

    used = []
    changed = []
    for name, spare in sorted(base_spares.items()):
        if name not in spares:
            changed.append(f"{name} (removed)")
            continue
        now = spares[name]
        if now["kind"] not in ("tiehi", "tielo") and output_loads(layout, name, now):
            used.append(name)
            continue
        faults = []
        if now["cell"]["master"] != spare["cell"]["master"]:
            faults.append(f"master {spare['cell']['master']} now {now['cell']['master']}")
        if now["cell"]["place"] != spare["cell"]["place"]:
            faults.append(f"moved from {place_text(base, spare['cell'])} to {place_text(layout, now['cell'])}")
        if now["kind"] not in ("tiehi", "tielo"):
            fault = tie_fault(layout, name, now)
            if fault:
                faults.append(f"untied, {fault}")
        if faults:
            changed.append(f"{name} ({'; '.join(faults)})")
    added = [name for name in spares if name not in base_spares]
    note(f"spares used by the change: {len(used)} {' '.join(used[:6])}")
    judge(not changed, "spare_eco_unchanged", len(changed),
          f"unused spares changed in kind, place or tie-off: {len(changed)} {' | '.join(changed[:3])}")
    judge(not added, "spare_eco_added", len(added), f"spares not in the base: {len(added)} {' '.join(added[:3])}")

    free = {name: spare["kind"] for name, spare in spares.items() if name not in used}
    logic_names = [name for name, cell in layout["cells"].items()
                   if is_logic(name, cell) and (name not in spares or name in used)]
    figures = reach_figures(layout, logic_names, free, channel_boxes)
    for kind in reach_kinds:
        nearest = figures[kind]["nearest"]
        covered = 100.0 * (nearest <= arguments.reach).sum() / len(nearest)
        note(f"{kind}: {covered:.2f}% of {len(nearest)} logic cells within {arguments.reach:g} um of an unused spare, "
             f"farthest {nearest.max():.2f} um")

for line in pending:
    print(line)
if failures:
    print(f"spare_report: FAIL ({failures} failed)")
    sys.exit(1)
print("spare_report: PASS")

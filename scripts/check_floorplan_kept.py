#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan_kept.py
# Macro places and supply grid against a released layout
# ------------------------------------------------------------------------------
"""Usage: check_floorplan_kept.py RELEASED_DEF NEW_DEF"""

import re
import sys

MACRO_MASTERS = ("fakeram7_128x64", "fakeregfile_128x64")
SUPPLY_NETS = ("VDD", "VSS")


def fail(message, status=2):
    print(f"FAIL  {message}")
    sys.exit(status)


def read_def(path):
    """Macro placements and supply net shapes of one DEF."""
    macros = {}
    supplies = {net: [] for net in SUPPLY_NETS}
    sections = set()
    try:
        stream = open(path)
    except OSError as error:
        fail(f"missing input {error.filename}")
    section = None
    statement = ""
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue

            # Sections
            if words[0] in ("COMPONENTS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
                sections.add(section)
                statement = ""
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section is None:
                continue

            # Statements end with a semicolon
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text = " ".join(statement.split())
            statement = ""

            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not match:
                    if text.startswith("- ") and text.split()[2] in MACRO_MASTERS:
                        fail(f"unparsed macro statement in {path}: {text[:120]}")
                    continue
                name, master, status, x, y, orient = match.groups()
                if master in MACRO_MASTERS:
                    macros[name] = (master, status, int(x), int(y), orient)
            else:
                match = re.match(r"- (\S+) ", text)
                if not match:
                    fail(f"unparsed special net in {path}: {text[:120]}")
                if match.group(1) in SUPPLY_NETS:
                    body = text[len(match.group(0)):]
                    shapes = re.split(r" (?=\+ ROUTED |NEW )", body)
                    supplies[match.group(1)] = sorted(shape.replace("+ ROUTED ", "").replace("NEW ", "").strip(" ;")
                                                      for shape in shapes if "(" in shape)
    for name in ("COMPONENTS", "SPECIALNETS"):
        if name not in sections:
            fail(f"{path} has no {name} section")
    if not macros:
        fail(f"{path} places no macro")
    for net in SUPPLY_NETS:
        if not supplies[net]:
            fail(f"{path} has no shapes on {net}")
    return macros, supplies


if len(sys.argv) != 3:
    fail("usage: check_floorplan_kept.py RELEASED_DEF NEW_DEF")
released_macros, released_supplies = read_def(sys.argv[1])
new_macros, new_supplies = read_def(sys.argv[2])

# Macro places
failures = []
for name in sorted(set(released_macros) | set(new_macros)):
    before = released_macros.get(name)
    after = new_macros.get(name)
    if before != after:
        failures.append(f"macro {name} {before} against {after}")
moved = len(failures)
print(f"gmp_port_own:macros_moved {moved} of {len(released_macros)}")

# Supply grid
for net in SUPPLY_NETS:
    before = released_supplies[net]
    after = new_supplies[net]
    missing = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    print(f"gmp_port_own:grid_shapes_changed_{net} {len(missing) + len(added)} of {len(before)}")
    for shape in missing[:5]:
        failures.append(f"{net} shape missing: {shape}")
    for shape in added[:5]:
        failures.append(f"{net} shape added: {shape}")
    if len(before) != len(after) and not (missing or added):
        failures.append(f"{net} has {len(after)} shapes against {len(before)}")

if failures:
    for failure in failures:
        print(f"FAIL  {failure}")
    sys.exit(1)
print(f"PASS  {len(new_macros)} macros in place, supply grid of "
      f"{', '.join(f'{net} {len(new_supplies[net])}' for net in SUPPLY_NETS)} shapes unchanged")
print("floorplan_kept: PASS")

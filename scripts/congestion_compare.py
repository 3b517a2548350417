#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# congestion_compare.py
# Congestion maps of two placements compared
# ------------------------------------------------------------------------------
"""Usage: congestion_compare.py BASE_MAP NEW_MAP NEW_DEF --area X0 Y0 X1 Y1"""

import argparse
import csv
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"FAIL  congestion: {message}")
    sys.exit(1)


def load_map(path):
    bins = {}
    try:
        with open(path) as stream:
            for row in csv.DictReader(stream):
                bins[(float(row["x0"]), float(row["y0"]))] = float(row["value (%)"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"unreadable map {path}: {error}")
    if not bins:
        fail(f"empty map {path}")
    return bins


def summary(bins, keys):
    values = [bins[key] for key in keys if key in bins]
    if not values:
        fail("no bin in the area")
    return (max(values), sum(values) / len(values), sum(value > 100 for value in values),
            sum(value > 90 for value in values))


parser = argparse.ArgumentParser()
parser.add_argument("base_map")
parser.add_argument("new_map")
parser.add_argument("new_def")
parser.add_argument("--area", nargs=4, type=float, required=True)
arguments = parser.parse_args()

base = load_map(arguments.base_map)
new = load_map(arguments.new_map)
if set(base) != set(new):
    fail("the two maps have different bins")

# Spare groups and their extent
groups = defaultdict(list)
units = None
try:
    with open(arguments.new_def) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            match = re.match(r"\s*- (spare_[a-z0-9]+_[a-z0-9]+)_\S+ \S+ .*\+ \w+ \( (-?\d+) (-?\d+) \)", line)
            if match:
                groups[match.group(1)].append((int(match.group(2)), int(match.group(3))))
except OSError as error:
    fail(f"missing input {error.filename}")
if units is None or not groups:
    fail(f"no units or no spare groups in {arguments.new_def}")

# Bins
area = arguments.area
area_keys = [key for key in new if area[0] <= key[0] < area[2] and area[1] <= key[1] < area[3]]
print("region        map    peak %   mean %  bins >100%  bins >90%")
for name, keys in (("die", list(new)), ("read pointer", area_keys)):
    for label, bins in (("base", base), ("spares", new)):
        print("%-13s %-6s %6.0f %8.1f %11d %10d" % ((name, label) + summary(bins, keys)))

# A box of 2 um around each group's cells
rows = []
for name, places in groups.items():
    x0 = min(x for x, y in places) / units - 1.0
    x1 = max(x for x, y in places) / units + 2.0
    y0 = min(y for x, y in places) / units - 1.0
    y1 = max(y for x, y in places) / units + 1.3
    keys = [key for key in new if x0 <= key[0] <= x1 and y0 <= key[1] <= y1]
    rows.append((summary(new, keys), summary(base, keys), name))
print(f"groups {len(rows)}: peak over 100% in {sum(row[0][0] > 100 for row in rows)} boxes "
      f"(base {sum(row[1][0] > 100 for row in rows)}), over 90% in {sum(row[0][0] > 90 for row in rows)} "
      f"(base {sum(row[1][0] > 90 for row in rows)})")
worst = max(rows, key=lambda row: row[0][1] - row[1][1])
print(f"largest rise of a box mean: {worst[0][1] - worst[1][1]:.1f} points ({worst[2]})")

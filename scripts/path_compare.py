#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# path_compare.py
# Stage-by-stage comparison of two timing paths
# ------------------------------------------------------------------------------
"""Usage: path_compare.py [--units A,B] REPORT_A[@INDEX] REPORT_B[@INDEX]
       path_compare.py --endpoints TSV_A TSV_B

REPORT is the text of report_checks -format full_clock_expanded, INDEX the
path in it, counted from 0. Units are ns or ps for each report (default
ns,ns). TSV is a timing session's fact table with its "slack max" rows."""

import re
import sys

SCALE = {"ns": 1000.0, "ps": 1.0}
PIN_LINE = re.compile(r"^\s*((?:-?\d+(?:\.\d+)?\s+)+)([v^])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
SUMMARY_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)?\s*(clock uncertainty|clock reconvergence pessimism|"
                          r"library setup time|data arrival time|data required time)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
THRESHOLDS_PS = (20, 30, 40, 50)


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(2)


def read_paths(file_name):
    try:
        text = open(file_name).read()
    except OSError as error:
        fail(f"cannot read {file_name}: {error.strerror}")
    paths = []
    for block in re.split(r"^Startpoint: ", text, flags=re.M)[1:]:
        path = {"start": block.split()[0], "launch": [], "capture": [], "terms": {}, "slack": None}
        side = "launch"
        for line in block.splitlines():
            pin = PIN_LINE.match(line)
            summary = SUMMARY_LINE.match(line)
            slack = SLACK_LINE.match(line)
            if pin:
                numbers = [float(value) for value in pin.group(1).split()]
                path[side].append({"pin": pin.group(3), "cell": pin.group(4) or "", "edge": pin.group(2),
                                   "time": numbers[-1], "delay": numbers[-2] if len(numbers) > 1 else 0.0,
                                   "cap": numbers[-4] if len(numbers) >= 4 else None})
            elif summary:
                if summary.group(3) == "data arrival time":
                    side = "capture"
                elif summary.group(3) != "data required time" and summary.group(2):
                    path["terms"][summary.group(3)] = float(summary.group(1))
            elif slack:
                path["slack"] = float(slack.group(1))
        # A path under set_max_delay has no capture clock lines.
        if path["slack"] is None or not path["launch"]:
            fail(f"{file_name}: path from {path['start']} has no slack or data lines")
        paths.append(path)
    if not paths:
        fail(f"{file_name}: no path found")
    return paths


def pick(argument, unit):
    file_name, _, index = argument.partition("@")
    paths = read_paths(file_name)
    number = int(index or 0)
    if number >= len(paths):
        fail(f"{file_name}: path {number} asked, {len(paths)} found")
    path = paths[number]
    scale = SCALE[unit]
    for side in ("launch", "capture"):
        for stage in path[side]:
            stage["time"] *= scale
            stage["delay"] *= scale
    path["terms"] = {name: value * scale for name, value in path["terms"].items()}
    path["slack"] *= scale
    return path


# Stages of B are matched to those of A by pin and edge, in order. The rest are
# listed as found in one report only.
def compare_side(side, first, second):
    taken = 0
    for stage in first:
        found = None
        for position in range(taken, len(second)):
            if second[position]["pin"] == stage["pin"] and second[position]["edge"] == stage["edge"]:
                found = position
                break
        if found is None:
            print(f"{side:8s} {stage['edge']} {stage['pin']:66s} A {stage['time']:8.1f}  only in A ({stage['cell']})")
            continue
        for skipped in second[taken:found]:
            print(f"{side:8s} {skipped['edge']} {skipped['pin']:66s} B {skipped['time']:8.1f}  only in B ({skipped['cell']})")
        other = second[found]
        cells = stage["cell"] if stage["cell"] == other["cell"] else f"{stage['cell']} -> {other['cell']}"
        print(f"{side:8s} {stage['edge']} {stage['pin']:66s} A {stage['time']:8.1f}  B {other['time']:8.1f}"
              f"  B-A {other['time'] - stage['time']:6.1f}  stage {other['delay'] - stage['delay']:6.1f}  {cells}")
        taken = found + 1
    for skipped in second[taken:]:
        print(f"{side:8s} {skipped['edge']} {skipped['pin']:66s} B {skipped['time']:8.1f}  only in B ({skipped['cell']})")


def compare_paths(first, second):
    compare_side("launch", first["launch"], second["launch"])
    compare_side("capture", first["capture"], second["capture"])
    for name in sorted(set(first["terms"]) | set(second["terms"])):
        a_value = first["terms"].get(name, 0.0)
        b_value = second["terms"].get(name, 0.0)
        print(f"{name:30s} A {a_value:8.1f}  B {b_value:8.1f}  B-A {b_value - a_value:6.1f}")
    print(f"{'slack':30s} A {first['slack']:8.1f}  B {second['slack']:8.1f}  B-A {second['slack'] - first['slack']:6.1f}")


def read_endpoints(file_name):
    worst = {}
    try:
        lines = open(file_name).read().splitlines()
    except OSError as error:
        fail(f"cannot read {file_name}: {error.strerror}")
    for line in lines:
        fields = line.split("\t")
        if fields[:2] != ["slack", "max"]:
            continue
        if len(fields) != 7:
            fail(f"{file_name}: unparsed slack line: {line}")
        slack = float(fields[4]) * 1000.0
        if fields[5] not in worst or slack < worst[fields[5]][0]:
            worst[fields[5]] = (slack, fields[6])
    if not worst:
        fail(f"{file_name}: no setup slack lines")
    return worst


def compare_endpoints(first_file, second_file):
    first = read_endpoints(first_file)
    second = read_endpoints(second_file)
    print(f"endpoints  A {len(first)}  B {len(second)}  both {len(set(first) & set(second))}")
    for threshold in THRESHOLDS_PS:
        below_first = sum(1 for slack, _ in first.values() if slack < threshold)
        below_second = sum(1 for slack, _ in second.values() if slack < threshold)
        print(f"below {threshold:3d} ps  A {below_first:6d}  B {below_second:6d}")
    print("worst of B, with A")
    for end, (slack, start) in sorted(second.items(), key=lambda item: item[1][0])[:10]:
        earlier = first.get(end, (float("nan"), ""))[0]
        print(f"  {slack:7.1f}  {earlier:7.1f}  {end}  from {start}")


def main(arguments):
    if len(arguments) == 3 and arguments[0] == "--endpoints":
        compare_endpoints(arguments[1], arguments[2])
        return
    units = ["ns", "ns"]
    if arguments[:1] == ["--units"] and len(arguments) > 1:
        units = arguments[1].split(",")
        arguments = arguments[2:]
    if len(arguments) != 2 or len(units) != 2 or any(unit not in SCALE for unit in units):
        fail(__doc__.strip())
    compare_paths(pick(arguments[0], units[0]), pick(arguments[1], units[1]))


if __name__ == "__main__":
    main(sys.argv[1:])

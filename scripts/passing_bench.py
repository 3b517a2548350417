#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# passing_bench.py
# Design description and sign-off configuration without the listed bench faults
# ------------------------------------------------------------------------------
"""Usage: passing_bench.py DESIGN CONFIG PENDING OUT_DIR
       passing_bench.py --judge REPORT_JSON

Writes OUT_DIR/design.json, the design description without the bench runs
that the pending list names as open faults (rows NAME:bench:run/RUN), and
OUT_DIR/NAME.toml, the sign-off configuration that reads it, so that coverage
and mutants can be measured on the passing runs. Fails unless every listed
run is found in the bench.
"""

import json
import os
import re
import sys


def fail(message):
    print(f"FAIL  passing bench: {message}")
    sys.exit(1)


def run_name(plusargs):
    """The sign-off command's name of a run: its plusargs without the +, joined by commas."""
    return ",".join(word.lstrip("+") for word in plusargs.split())


if len(sys.argv) == 3 and sys.argv[1] == "--judge":
    try:
        report = json.load(open(sys.argv[2]))
        status = {name: check["status"] for name, check in report["checks"].items()}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"unreadable report {sys.argv[2]}: {error}")
    for check in ("coverage", "mutants"):
        if check not in status:
            fail(f"{sys.argv[2]} has no {check} check")
    print("passing bench: " + ", ".join(f"{check} {status[check]}" for check in ("coverage", "mutants")))
    if any(status[check] != "pass" for check in ("coverage", "mutants")):
        fail("coverage or mutants did not pass on the passing runs")
    print("coverage_passing: PASS")
    sys.exit(0)
if len(sys.argv) != 5:
    fail("usage: passing_bench.py DESIGN CONFIG PENDING OUT_DIR")
design_path, config_path, pending_path, out_dir = sys.argv[1:]
try:
    design = json.load(open(design_path))
    config = open(config_path).read()
    pending = open(pending_path).read().splitlines()
except (OSError, ValueError) as error:
    fail(f"unreadable input: {error}")
name = os.path.splitext(os.path.basename(config_path))[0]

listed = []
for line in pending:
    match = re.match(rf"^{re.escape(name)}:bench:run/(\S+)\s", line)
    if match:
        listed.append(match.group(1))
if not listed:
    fail(f"{pending_path} lists no bench run of {name}")
runs = design["bench"]["plusargs"]
names = [run_name(plusargs) for plusargs in runs]
for run in listed:
    if run not in names:
        fail(f"the listed run {run} is not a run of the bench in {design_path}")
design["bench"]["plusargs"] = [plusargs for plusargs, run in zip(runs, names) if run not in listed]

os.makedirs(out_dir, exist_ok=True)
with open(os.path.join(out_dir, "design.json"), "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
text, count = re.subn(r'^design\s*=\s*"[^"]*"', f'design  = "{os.path.join(out_dir, "design.json")}"', config,
                      count=1, flags=re.M)
if count != 1:
    fail(f"{config_path} names no design")
with open(os.path.join(out_dir, f"{name}.toml"), "w") as stream:
    stream.write(text)
print(f"passing bench: {len(design['bench']['plusargs'])} of {len(runs)} runs, without {' '.join(listed)}")

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_release_base.py
# Rebuilt release layout against its recorded layout run
# ------------------------------------------------------------------------------
"""Usage: check_release_base.py EXPECTED FINAL_DEF FINAL_SLACK_REPORT"""

import hashlib
import re
import sys


def fail(message):
    print(f"FAIL  release base: {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: check_release_base.py EXPECTED FINAL_DEF FINAL_SLACK_REPORT")
expected_path, def_path, slack_path = sys.argv[1:]

# Expected figures
expected = {"slack": {}}
try:
    for line in open(expected_path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "slack" and len(words) == 5:
            expected["slack"][words[1]] = [float(word) for word in words[2:]]
        elif words[0] in ("run", "def_sha256", "components", "nets") and len(words) == 2:
            expected[words[0]] = words[1]
        else:
            fail(f"unparsed line in {expected_path}: {line.strip()}")
except OSError as error:
    fail(f"missing input {error.filename}")
for key in ("run", "def_sha256", "components", "nets"):
    if key not in expected:
        fail(f"{expected_path} gives no {key}")
if not expected["slack"]:
    fail(f"{expected_path} gives no slack")

# Built DEF
digest = hashlib.sha256()
counts = {}
try:
    with open(def_path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"(COMPONENTS|NETS) (\d+) ;", line)
            if match:
                counts[match.group(1).lower()] = match.group(2)
except OSError as error:
    fail(f"missing input {error.filename}")

# Flow slack of the finish
slack = {}
try:
    for line in open(slack_path):
        words = line.split()
        if len(words) == 4 and words[0] != "scene":
            slack[words[0]] = [float(word) for word in words[1:]]
except (OSError, ValueError) as error:
    fail(f"unreadable slack report {slack_path}: {error}")

errors = []
for key in ("components", "nets"):
    if counts.get(key) != expected[key]:
        errors.append(f"{key} {counts.get(key)} against {expected[key]}")
for scene, figures in expected["slack"].items():
    if slack.get(scene) != figures:
        errors.append(f"slack of {scene} {slack.get(scene)} against {figures}")
if digest.hexdigest() != expected["def_sha256"]:
    errors.append(f"DEF sha256 {digest.hexdigest()} against {expected['def_sha256']}")
if errors:
    fail(f"not layout run {expected['run']}: " + "; ".join(errors))
print(f"PASS  release base is layout run {expected['run']}: {counts['components']} components, {counts['nets']} nets, "
      f"DEF sha256 {digest.hexdigest()[:16]}, slack as recorded in {len(slack)} scenes")

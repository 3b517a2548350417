#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# decision_latency.py
# Presence and bound of the Cm decision latency assertion
# ------------------------------------------------------------------------------

import re
import sys

LIMIT = 12

# ------------------------------------------------------------------------------
# Source
# ------------------------------------------------------------------------------

path = sys.argv[1] if len(sys.argv) > 1 else "rtl/cm_decision.sv"
try:
    with open(path) as source:
        text = source.read()
except OSError as error:
    print(f"FAIL  missing input {path}: {error.strerror}")
    sys.exit(2)

# Comments out, line numbers kept.
text = re.sub(r"//[^\n]*", "", text)
text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)

constants = {}
for match in re.finditer(r"\b(?:localparam|parameter)\b[^;=]*?\b(\w+)\s*=\s*(\d+)\s*;", text):
    constants[match.group(1)] = int(match.group(2))

# ------------------------------------------------------------------------------
# Assertions
# ------------------------------------------------------------------------------

# An immediate or concurrent assertion that holds a count at or below a bound.
found = []
for match in re.finditer(r"\bassert\s*(?:property\s*)?\(", text):
    depth = 0
    for end in range(match.end() - 1, len(text)):
        depth += {"(": 1, ")": -1}.get(text[end], 0)
        if depth == 0:
            break
    else:
        print(f"FAIL  assertion at line {text.count(chr(10), 0, match.start()) + 1} of {path} not understood")
        sys.exit(2)
    expression = " ".join(text[match.end():end].split())
    line = text.count("\n", 0, match.start()) + 1
    for bound in re.finditer(r"(<=|<)\s*(\w+)", expression):
        name = bound.group(2)
        value = int(name) if name.isdigit() else constants.get(name)
        if value is None:
            continue
        cycles = value if bound.group(1) == "<=" else value - 1
        found.append((line, expression, cycles))

if not found:
    print(f"FAIL  no assertion bounds the fill sample to Cm ready latency in {path}")
    print(f"gmp_port_own:decision_latency none no assertion in {path}")
    sys.exit(1)

for line, expression, cycles in found:
    print(f"info  line {line}: assert ({expression}), at most {cycles} cycles")

cycles = min(entry[2] for entry in found)
line = min(found, key=lambda entry: entry[2])[0]
if cycles > LIMIT:
    print(f"FAIL  fill sample to Cm ready asserted at most {cycles} cycles at line {line} of {path} (at most {LIMIT})")
    print(f"gmp_port_own:decision_latency {cycles} assertion bound above {LIMIT} cycles in {path}")
    sys.exit(1)

print(f"PASS  fill sample to Cm ready asserted at most {cycles} cycles at line {line} of {path} (at most {LIMIT})")
print("decision_latency: PASS")

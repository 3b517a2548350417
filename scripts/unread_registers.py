#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# unread_registers.py
# Registers of a netlist whose outputs nothing reads
# ------------------------------------------------------------------------------

import argparse
import gzip
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("liberty", nargs="+")
parser.add_argument("--allow", action="append", default=[], metavar="INSTANCE")
arguments = parser.parse_args()


def fail(message, status=2):
    print(f"FAIL  {message}")
    sys.exit(status)


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

# Each cell's pin directions and its kind: register (ff or latch group), macro
# (memory group) or logic. A bus pin counts as one name, as the netlist gives it.
pin_directions = {}
cell_kinds = {}

group_pattern = re.compile(r"^\s*(cell|pin|bus|ff|latch|memory)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
direction_pattern = re.compile(r"^\s*direction\s*:\s*(\w+)")

for path in arguments.liberty:
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as library:
            depth = 0
            cell = None
            pin = None
            pin_depth = 0
            for line in library:
                match = group_pattern.match(line)
                if match:
                    group, name = match.groups()
                    if group == "cell" and depth == 1:
                        cell = name
                        pin_directions[cell] = {}
                        cell_kinds[cell] = "logic"
                    elif group in ("pin", "bus") and cell and depth == 2:
                        pin = name
                        pin_depth = depth + 1
                    elif group in ("ff", "latch") and cell and depth == 2:
                        cell_kinds[cell] = "register"
                    elif group == "memory" and cell and depth == 2:
                        cell_kinds[cell] = "macro"
                match = direction_pattern.match(line)
                if match and pin and depth == pin_depth:
                    pin_directions[cell][pin] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin and depth < pin_depth:
                    pin = None
                if cell and depth < 2:
                    cell = None
    except OSError as error:
        fail(f"missing input {path}: {error.strerror}")

if not cell_kinds:
    fail("no cells read from the Liberty files")

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

try:
    with open(arguments.netlist) as netlist:
        text = netlist.read()
except OSError as error:
    fail(f"missing input {arguments.netlist}: {error.strerror}")

text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
text = re.sub(r"//[^\n]*", " ", text)

token_pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+|\S")
tokens = token_pattern.findall(text)
if tokens.count("module") != 1:
    fail(f"{arguments.netlist} must hold exactly one module, a flat netlist")


def net_name(token):
    return token[1:] if token.startswith("\\") else token


# Declared widths, so that a bare bus name expands to its bits.
widths = {}
port_directions = {}
instances = []
position = tokens.index("module")
position = tokens.index(";", position) + 1

while position < len(tokens) and tokens[position] != "endmodule":
    keyword = tokens[position]
    if keyword in ("input", "output", "inout", "wire"):
        end = tokens.index(";", position)
        body = tokens[position + 1:end]
        bits = None
        if body and body[0] == "[":
            bits = (int(body[1]), int(body[3]))
            body = body[5:]
        for name in body:
            if name != ",":
                widths[net_name(name)] = bits
                if keyword != "wire":
                    port_directions[net_name(name)] = keyword
        position = end + 1
    elif keyword == "assign":
        fail(f"{arguments.netlist} holds an assign statement, which this check does not follow")
    else:
        cell = keyword
        instance = net_name(tokens[position + 1])
        if tokens[position + 2] != "(":
            fail(f"statement at {cell} {instance} not understood")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                fail(f"pin list of {instance} not understood")
            pin = tokens[position + 1]
            position += 3
            items = []
            depth = 1
            while depth:
                token = tokens[position]
                depth += {"(": 1, ")": -1}.get(token, 0)
                if depth:
                    items.append(token)
                position += 1
            pins[pin] = items
        if tokens[position + 1] != ";":
            fail(f"instance {instance} not closed")
        position += 2
        instances.append((cell, instance, pins))


def expand(items):
    """Net bits of one pin's connection, constants left out."""
    bits = []
    index = 0
    items = [item for item in items if item not in ("{", "}", ",")]
    while index < len(items):
        name = items[index]
        if "'" in name or name.isdigit():
            index += 1
            continue
        name = net_name(name)
        if index + 1 < len(items) and items[index + 1] == "[":
            if items[index + 3] == ":":
                high, low = int(items[index + 2]), int(items[index + 4])
                step = -1 if high >= low else 1
                bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                index += 6
            else:
                bits.append(f"{name}[{items[index + 2]}]")
                index += 4
        elif widths.get(name):
            high, low = widths[name]
            step = -1 if high >= low else 1
            bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            index += 1
        else:
            bits.append(name)
            index += 1
    return bits


# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# Readers of each net: instances, or None for an output port of the block.
readers = defaultdict(set)
drivers = defaultdict(set)
registers = []

for name, direction in port_directions.items():
    if direction == "output":
        for bit in expand([name]):
            readers[bit].add(None)

unknown = sorted({cell for cell, _, _ in instances if cell not in cell_kinds})
if unknown:
    fail(f"cells without a Liberty view: {', '.join(unknown[:10])}")

for cell, instance, pins in instances:
    if cell_kinds[cell] == "register":
        registers.append(instance)
    for pin, items in pins.items():
        direction = pin_directions[cell].get(pin)
        if direction is None:
            fail(f"pin {pin} of {instance} is not a pin of {cell}")
        for bit in expand(items):
            if direction == "input":
                readers[bit].add(instance)
            else:
                drivers[instance].add(bit)

kinds = {instance: cell_kinds[cell] for cell, instance, _ in instances}
sources = defaultdict(set)
for instance, bits in drivers.items():
    for bit in bits:
        for reader in readers[bit]:
            sources[reader].add(instance)

# ------------------------------------------------------------------------------
# Registers without a reader
# ------------------------------------------------------------------------------

# A register is unread when the logic behind its outputs reaches no port, no
# macro and no register but itself, so a hold or toggle loop is no reader.
unread = []
for register in registers:
    seen = set()
    pending = [register]
    read = False
    while pending and not read:
        for bit in drivers[pending.pop()]:
            for reader in readers[bit]:
                if reader is None or (reader != register and kinds[reader] != "logic"):
                    read = True
                elif reader not in seen and kinds[reader] == "logic":
                    seen.add(reader)
                    pending.append(reader)
    if not read:
        unread.append(register)

# A register is unobserved when no path leads from it to an output port or a
# macro, so registers that only feed one another are caught as well.
pending = [instance for instance, kind in kinds.items() if kind == "macro"] + list(sources[None])
observed = set(pending)
while pending:
    for source in sources[pending.pop()]:
        if source not in observed:
            observed.add(source)
            pending.append(source)

unobserved = [register for register in registers if register not in observed and register not in unread]
dead_logic = sum(1 for instance, kind in kinds.items() if kind == "logic" and instance not in observed)

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------


def register_name(instance):
    return re.sub(r"\[\d+\]$", "", instance.split("$")[0])


found = unread + unobserved
for title, group in (("unread", unread), ("unobserved", unobserved)):
    for instance in sorted(group):
        print(f"info  {title:10s}  {instance}")
by_register = defaultdict(int)
for instance in found:
    by_register[register_name(instance)] += 1
for name in sorted(by_register):
    print(f"info  {by_register[name]:4d}  {name}")

print(f"info  {len(registers)} registers, {len(unread)} without a reader, "
      f"{len(unobserved)} read only by registers that reach no port or macro")
print(f"info  {dead_logic} logic cells reach no port or macro")

allowed = set(arguments.allow)
extra = sorted(set(found) - allowed)
stale = sorted(allowed - set(found))
if extra or stale:
    for instance in stale:
        print(f"FAIL  allowed register {instance} is not in the unread list")
    print(f"FAIL  {len(extra)} registers without a reader beyond the {len(allowed)} allowed")
    print(f"gmp_port_own:unread_registers {len(found)} registers without a reader in {arguments.netlist}")
    sys.exit(1)

print(f"PASS  {len(found)} registers without a reader, {len(allowed)} allowed")
print("unread_registers: PASS")

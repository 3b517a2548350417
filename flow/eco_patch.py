#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_patch.py
# Functional patch of the routed netlist from two syntheses
# ------------------------------------------------------------------------------
"""Writes the edits that turn the routed base design into the new netlist.

Usage: eco_patch.py NEW_SYNTH BASE_ROUTED BASE_DEF --lef LEF... --liberty LIB...
       --solver-dir DIR --tcl EDITS.tcl --report REPORT.txt

Both netlists are simulated on random patterns over registers, macros and
ports. A register or macro input, or output port, of the new netlist changes
where its value differs from the routed design's or its cone reaches a new
register. Its fan-in cone is copied from the new netlist down to nets whose
value the routed design already has, each such reuse proved by the solver,
and gates of the routed design that then drive nothing are removed.
"""

import argparse
import gzip
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|[()\[\];,.:]|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Netlist:
    def __init__(self, path):
        self.cells = {}            # instance -> master
        self.pins = {}             # instance -> {pin: net}
        self.ports = {}            # port bit -> direction
        self.read(path)

    def read(self, path):
        stream = list(tokens(open(path).read()))
        index = 0
        count = len(stream)
        while index < count:
            token = stream[index]
            if token in ("input", "output", "inout"):
                direction = token
                index += 1
                width = None
                if stream[index] == "[":
                    high = int(stream[index + 1])
                    low = int(stream[index + 3])
                    width = (high, low)
                    index += 5
                while stream[index] != ";":
                    if stream[index] != ",":
                        name = stream[index]
                        if width:
                            high, low = width
                            for bit in range(min(high, low), max(high, low) + 1):
                                self.ports[f"{name}[{bit}]"] = direction
                        else:
                            self.ports[name] = direction
                    index += 1
                index += 1
            elif token in ("wire", "module", "endmodule"):
                while index < count and stream[index] not in (";", "endmodule"):
                    index += 1
                index += 1
            elif index + 2 < count and stream[index + 2] == "(" and re.match(r"[A-Za-z_]", token):
                master, instance = token, stream[index + 1]
                index += 3
                pins = {}
                while stream[index] != ")":
                    if stream[index] == ".":
                        pin = stream[index + 1]
                        assert stream[index + 2] == "("
                        index += 3
                        net = None
                        while stream[index] != ")":
                            net = stream[index]
                            index += 1
                        if net is not None:
                            pins[pin] = net
                    index += 1
                assert stream[index + 1] == ";", (instance, stream[index:index + 3])
                index += 2
                self.cells[instance] = master
                self.pins[instance] = pins
            else:
                index += 1


def read_positions(def_path):
    """Placed cells of a DEF, in database units."""
    position = {}
    inside = False
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if match:
                position[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return position


def read_directions(lef_paths):
    directions = defaultdict(dict)
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";").lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


# ------------------------------------------------------------------------------
# Cell functions
# ------------------------------------------------------------------------------

SIZE = re.compile(r"^([A-Z0-9]+?I?)(?:x\d+[pf\d]*|xp\d+)_ASAP7_75t_(?:L|R|SL)$")
PATTERNS = 16384
STRONG = 64
MASK = (1 << PATTERNS) - 1


def function_of(master):
    match = SIZE.match(master)
    return match.group(1) if match else master


def is_buffer(master):
    return function_of(master).startswith(("BUF", "HB"))


def read_functions(liberty_paths):
    """Output pin functions of every combinational cell, as Python expressions."""
    functions = defaultdict(dict)
    for path in liberty_paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            cell = cell_match.group(1)
            body_start = cell_match.end()
            next_cell = text.find("\n  cell (", body_start)
            body = text[body_start:next_cell if next_cell > 0 else len(text)]
            if "ff (" in body or "latch (" in body or "statetable" in body:
                continue
            for pin_match in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                segment = body[pin_match.end():pin_match.end() + 400]
                function = re.match(r"[^{}]*?direction\s*:\s*output\s*;[^{}]*?function\s*:\s*\"([^\"]+)\"", segment, re.S)
                if function is None:
                    function = re.match(r"[^{}]*?function\s*:\s*\"([^\"]+)\"[^{}]*?direction\s*:\s*output", segment, re.S)
                if function:
                    functions[cell][pin_match.group(1)] = compile_function(function.group(1))
                    functions[cell].setdefault("_text", {})[pin_match.group(1)] = function.group(1)
    return functions


def compile_function(expression):
    text = expression.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    text = re.sub(r"\b1\b", "MASK", text)
    return eval("lambda v: (" + text + ") & MASK")


def leaf_value(name):
    digest = b""
    counter = 0
    while len(digest) * 8 < PATTERNS:
        digest += hashlib.sha512(f"{name}:{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[:PATTERNS // 8], "little")


class Design:
    """A netlist with drivers, loads and simulated net values."""

    def __init__(self, netlist, directions, functions):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, pins in netlist.pins.items():
            master = netlist.cells[instance]
            for pin, net in pins.items():
                direction = directions[master].get(pin, "input")
                if direction == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver.setdefault(port, ("PORT", port))
        self.values = {}
        self.tainted = {}

    def taint(self, net, leaves):
        """True where the net's cone reaches one of the given register outputs."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.tainted:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None or source[0] == "PORT":
                self.tainted[current] = False
                stack.pop()
                continue
            instance = source[0]
            if self.is_sequential(instance):
                self.tainted[current] = instance in leaves
                stack.pop()
                continue
            pins = self.netlist.pins[instance]
            pending = [pins[p] for p in self.inputs(instance) if pins[p] not in self.tainted]
            if pending:
                stack.extend(pending)
                continue
            self.tainted[current] = any(self.tainted[pins[p]] for p in self.inputs(instance))
            stack.pop()
        return self.tainted[net]

    def is_sequential(self, instance):
        return self.netlist.cells[instance] not in self.functions

    def inputs(self, instance):
        master = self.netlist.cells[instance]
        return [pin for pin in self.netlist.pins[instance]
                if self.directions[master].get(pin, "input") != "output"]

    def value(self, net):
        """Simulated value over the random patterns, without recursion."""
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = 0
                stack.pop()
                continue
            instance, pin = source
            if instance == "PORT":
                self.values[current] = leaf_value("port:" + pin)
                stack.pop()
                continue
            if self.is_sequential(instance):
                self.values[current] = leaf_value(f"register:{instance}:{pin}")
                stack.pop()
                continue
            pins = self.netlist.pins[instance]
            pending = [pins[p] for p in self.inputs(instance) if pins[p] not in self.values]
            if pending:
                stack.extend(pending)
                continue
            master = self.netlist.cells[instance]
            values = {p: self.values[pins[p]] for p in self.inputs(instance)}
            self.values[current] = self.functions[master][pin](values)
            stack.pop()
        return self.values[net]


# ------------------------------------------------------------------------------
# Proof of reused nets
# ------------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!*+^()])")


def smt_function(expression, inputs):
    """A Liberty function as an SMT-LIB term over the given input terms."""
    tokens = LIBERTY_TOKEN.findall(expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = disjunction()
            take()
            return term
        if token == "1":
            return "true"
        if token == "0":
            return "false"
        return inputs[token]

    def conjunction():
        terms = [primary()]
        while peek() == "*" or (peek() not in (None, "+", "^", ")")):
            if peek() == "*":
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        term = terms[0]
        for other in terms[1:]:
            term = f"(xor {term} {other})"
        return term

    def disjunction():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    return disjunction()


def prove(new, routed, pairs, folder):
    """Pairs of a new net and a routed net that the solver shows to differ."""
    if not pairs:
        return []
    os.makedirs(folder, exist_ok=True)
    names = {}
    lines = ["(set-option :produce-models false)"]
    leaves = set()

    def term(design, tag, net):
        key = (tag, net)
        if key in names:
            return names[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in names:
                stack.pop()
                continue
            source = design.driver.get(current)
            if source is None:
                names[(tag, current)] = "false"
                stack.pop()
                continue
            instance, pin = source
            if instance == "PORT" or design.is_sequential(instance):
                leaf = "leaf_" + hashlib.sha1(f"{instance}:{pin}".encode()).hexdigest()[:16]
                if leaf not in leaves:
                    leaves.add(leaf)
                    lines.append(f"(declare-const {leaf} Bool)")
                names[(tag, current)] = leaf
                stack.pop()
                continue
            pins = design.netlist.pins[instance]
            pending = [pins[p] for p in design.inputs(instance) if (tag, pins[p]) not in names]
            if pending:
                stack.extend(pending)
                continue
            master = design.netlist.cells[instance]
            inputs = {p: names[(tag, pins[p])] for p in design.inputs(instance)}
            expression = design.functions[master]["_text"][pin]
            name = f"{tag}_{len(names)}"
            lines.append(f"(define-fun {name} () Bool {smt_function(expression, inputs)})")
            names[(tag, current)] = name
            stack.pop()
        return names[key]

    checks = []
    for origin, chosen, inverted in pairs:
        left = term(new, "n", origin)
        right = term(routed, "r", chosen)
        if inverted:
            right = f"(not {right})"
        checks.append(f"(push)(assert (not (= {left} {right})))(check-sat)(pop)")
    path = os.path.join(folder, "proofs.smt2")
    with open(path, "w") as stream:
        stream.write("\n".join(lines + checks) + "\n")
    result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
        sys.exit(f"eco: the solver gave {len(answers)} answers for {len(pairs)} proofs: "
                 f"{result.stdout[:200]} {result.stderr[:200]}")
    return [pair for pair, answer in zip(pairs, answers) if answer == "sat"]


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("new_synth")
    parser.add_argument("base_routed")
    parser.add_argument("base_def")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--solver-dir", required=True, help="folder for the solver's input and output")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that the layout adds, as patterns")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    functions = read_functions(arguments.liberty)
    new = Design(Netlist(arguments.new_synth), directions, functions)
    routed = Design(Netlist(arguments.base_routed), directions, functions)
    for design in (new, routed):
        for instance, master in design.netlist.cells.items():
            if master not in functions and master not in directions:
                sys.exit(f"eco: no view of {master} ({instance})")

    # Routed nets by value, and by inverted value
    for net in list(routed.driver):
        routed.value(net)
    # Every routed net of one value is a candidate (a buffer tree gives many);
    # the one nearest to each new load is taken once the loads are placed.
    known = defaultdict(list)
    for net, value in routed.values.items():
        if net in routed.driver:
            known[value].append(net)

    # A value shared by nets of different buffer trees is taken only where
    # the patterns set it often both ways: a value that is nearly constant
    # can belong to several rare functions.
    def tree_root(net):
        for _ in range(200):
            source = routed.driver.get(net)
            if source is None or source[0] == "PORT" or not is_buffer(routed.netlist.cells[source[0]]):
                return net
            net = routed.netlist.pins[source[0]][routed.inputs(source[0])[0]]
        return net

    ambiguous = 0
    for value in list(known):
        roots = {tree_root(net) for net in known[value]}
        ones = bin(value).count("1")
        if len(roots) > 1 and not STRONG <= ones <= PATTERNS - STRONG:
            del known[value]
            ambiguous += 1

    # Sinks: register and macro inputs, output ports
    def sinks(design):
        result = {}
        for instance in design.netlist.cells:
            if design.is_sequential(instance):
                for pin in design.inputs(instance):
                    if pin in ("CLK", "clk", "rclk", "wclk", "SI", "SE"):
                        continue
                    result[(instance, pin)] = design.netlist.pins[instance][pin]
        for port, direction in design.netlist.ports.items():
            if direction == "output":
                result[("PORT", port)] = port
        return result

    routed_sinks = sinks(routed)
    new_sinks = sinks(new)
    new_registers = sorted({instance for instance, _ in new_sinks
                            if instance != "PORT" and instance not in routed.netlist.cells})
    removed_registers = sorted(instance for instance in routed.netlist.cells
                               if routed.is_sequential(instance) and instance not in new.netlist.cells
                               and instance.split(".")[-1] not in () and not routed.netlist.cells[instance].startswith(("DLL", "DHL")))
    # A sink changes where its value differs, or where its cone reaches a new
    # register: a difference that depends on a new register can be too rare
    # for the random patterns to show.
    leaves = set(new_registers)
    changed = []
    for sink, net in sorted(new_sinks.items()):
        if sink[0] == "PORT" and any(re.fullmatch(pattern, sink[1]) for pattern in arguments.inserted):
            continue
        old = routed_sinks.get(sink)
        if old is None or routed.value(old) != new.value(net) or new.taint(net, leaves):
            changed.append(sink)

    # Each reuse of a routed net rests on equal values over the patterns; it
    # is proved by the solver, and a refuted pair is left out in the next
    # attempt.
    refuted = defaultdict(set)
    changed_sinks = list(changed)
    for attempt in range(8):
        changed = list(changed_sinks)
        # Copy of the new cones down to values that the routed design has
        edits = []
        created_cells = []
        implemented = {}
        proofs = set()

        def create_net(name):
            edits.append(("net", name))
            return name

        def implement(net):
            order = [net]
            while order:
                current = order[-1]
                if current in implemented:
                    order.pop()
                    continue
                value = new.value(current)
                source = new.driver.get(current)
                if source is not None and source[0] != "PORT" and new.is_sequential(source[0]) \
                        and source[0] in new_registers:
                    implemented[current] = create_net(arguments.prefix + current)
                    order.pop()
                    continue
                tainted = new.taint(current, leaves)
                usable = [net for net in known.get(value, []) if net not in refuted[current]]
                inverse = [net for net in known.get(~value & MASK, []) if net not in refuted[current]]
                if not tainted and usable:
                    implemented[current] = ("alias", value, current, False)
                    order.pop()
                    continue
                if not tainted and inverse:
                    cell = f"{arguments.prefix}inverter_{len(created_cells)}"
                    output = create_net(f"{arguments.prefix}inverted_{len(created_cells)}")
                    master = "INVx2_ASAP7_75t_R"
                    created_cells.append((cell, master))
                    edits.append(("cell", cell, master, [("A", ("alias", ~value & MASK, current, True)), ("Y", output)]))
                    implemented[current] = output
                    order.pop()
                    continue
                if source is None or source[0] == "PORT" or new.is_sequential(source[0]):
                    sys.exit(f"eco: net {current} has no counterpart in the routed design")
                instance, pin = source
                master = new.netlist.cells[instance]
                pins = new.netlist.pins[instance]
                pending = [pins[p] for p in new.inputs(instance) if pins[p] not in implemented]
                if pending:
                    order.extend(pending)
                    continue
                if is_buffer(master):
                    implemented[current] = implemented[pins[new.inputs(instance)[0]]]
                    order.pop()
                    continue
                cell = arguments.prefix + instance
                output = create_net(arguments.prefix + current)
                connections = [(p, implemented[pins[p]]) for p in new.inputs(instance)]
                connections.append((pin, output))
                for other_pin, other_net in pins.items():
                    if other_pin != pin and new.directions[master].get(other_pin) == "output":
                        if other_net not in implemented:
                            implemented[other_net] = create_net(arguments.prefix + other_net)
                        connections.append((other_pin, implemented[other_net]))
                created_cells.append((cell, master))
                edits.append(("cell", cell, master, connections))
                implemented[current] = output
                order.pop()
            return implemented[net]

        # New registers first, so that cones may use their outputs
        register_edits = []
        for instance in new_registers:
            master = new.netlist.cells[instance]
            pins = new.netlist.pins[instance]
            outputs = {p: implement(n) for p, n in pins.items() if new.directions[master].get(p) == "output"}
            clock = pins.get("CLK")
            peers = [other for other, _ in new.loads.get(clock, [])
                     if other in routed.netlist.cells and re.match(r"S?DFF?H", routed.netlist.cells[other])]
            if not peers:
                sys.exit(f"eco: new register {instance} has no clock peer in the routed design")
            prefix = instance.rsplit(".", 1)[0]
            peers.sort(key=lambda other: (not other.startswith(prefix), other))
            register_edits.append((instance, master, outputs, peers[0]))

        reconnections = []
        for instance, pin in changed:
            target = implement(new_sinks[(instance, pin)])
            reconnections.append((instance, pin, target))

        # Places: routed cells from the DEF, new cells at the mean of their
        # placed loads and exact inputs, in passes
        position = read_positions(arguments.base_def)
        users = defaultdict(list)
        for edit in edits:
            if edit[0] == "cell":
                for pin, net in edit[3]:
                    users[net if isinstance(net, str) else None].append(edit[1])
        for instance, pin, target in reconnections:
            if isinstance(target, str):
                users[target].append(instance)
        cell_nets = {edit[1]: edit[3] for edit in edits if edit[0] == "cell"}
        for instance, master, outputs, peer in register_edits:
            cell_nets[instance] = [(pin, net) for pin, net in outputs.items()]
            cell_nets[instance] += [("D", target) for name, pin, target in reconnections if name == instance]
        for _ in range(12):
            for cell, connections in cell_nets.items():
                points = []
                for pin, net in connections:
                    if not isinstance(net, str):
                        continue
                    for user in users.get(net, []):
                        if user != cell and user in position:
                            points.append(position[user])
                    source = routed.driver.get(net)
                    if source is not None and source[0] in position:
                        points.append(position[source[0]])
                if points:
                    position[cell] = (sum(p[0] for p in points) / len(points),
                                      sum(p[1] for p in points) / len(points))

        def resolve(net, place):
            if isinstance(net, str):
                return net
            _, value, origin, inverted = net
            candidates = [candidate for candidate in known[value] if candidate not in refuted[origin]]
            if place is None:
                chosen = candidates[0]
                proofs.add((origin, chosen, inverted))
                return chosen

            def distance(candidate):
                source = routed.driver.get(candidate)
                if source is None or source[0] not in position:
                    return float("inf")
                x, y = position[source[0]]
                return abs(x - place[0]) + abs(y - place[1])
            chosen = min(candidates, key=distance)
            proofs.add((origin, chosen, inverted))
            return chosen

        for index, edit in enumerate(edits):
            if edit[0] == "cell":
                place = position.get(edit[1])
                edits[index] = ("cell", edit[1], edit[2], [(pin, resolve(net, place)) for pin, net in edit[3]])
        resolved = []
        for instance, pin, target in reconnections:
            target = resolve(target, position.get(instance))
            if instance != "PORT" and routed.netlist.pins.get(instance, {}).get(pin) == target:
                continue
            resolved.append((instance, pin, target))
        reconnections = resolved
        changed = [(instance, pin) for instance, pin, _ in reconnections]

        failures = prove(new, routed, sorted(proofs), arguments.solver_dir)
        print(f"eco: attempt {attempt + 1}: {len(proofs)} reused nets, {len(failures)} refuted")
        if not failures:
            break
        for origin, chosen, inverted in failures:
            refuted[origin].add(chosen)
    else:
        sys.exit("eco: reused nets still refuted after eight attempts")
    proved = len(proofs)

    # Gates of the routed design that drive nothing after the reconnections
    load_count = {net: len(loads) for net, loads in routed.loads.items()}
    for instance, pin, target in reconnections:
        if target in load_count:
            load_count[target] += 1
    for instance, pin, target in reconnections:
        if instance == "PORT" or instance in new_registers:
            continue
        old = routed.netlist.pins[instance].get(pin)
        if old is not None:
            load_count[old] -= 1
    for edit in edits:
        if edit[0] == "cell":
            for pin, net in edit[3]:
                if net in load_count and new.directions[edit[2]].get(pin) != "output":
                    load_count[net] += 1
    ports = set(routed.netlist.ports)
    work = [net for net, count in load_count.items() if count <= 0]
    removed_cells = []
    seen = set()
    while work:
        net = work.pop()
        if net in ports or load_count.get(net, 0) > 0:
            continue
        source = routed.driver.get(net)
        if source is None or source[0] == "PORT":
            continue
        instance = source[0]
        if instance in seen or routed.is_sequential(instance):
            continue
        master = routed.netlist.cells[instance]
        outputs = [n for p, n in routed.netlist.pins[instance].items()
                   if routed.directions[master].get(p) == "output"]
        if any(load_count.get(n, 0) > 0 or n in ports for n in outputs):
            continue
        seen.add(instance)
        removed_cells.append((instance, master))
        for p in routed.inputs(instance):
            input_net = routed.netlist.pins[instance][p]
            load_count[input_net] = load_count.get(input_net, 0) - 1
            if load_count[input_net] <= 0:
                work.append(input_net)

    # Edits for the layout tool
    with open(arguments.tcl, "w") as tcl:
        tcl.write("# Generated by flow/eco_patch.py: edits of the routed design\n")
        for edit in edits:
            if edit[0] == "net":
                tcl.write(f"eco_net {tcl_name(edit[1])}\n")
        for instance, master, outputs, peer in register_edits:
            tcl.write(f"eco_register {tcl_name(instance)} {master} {tcl_name(peer)} "
                      + " ".join(f"{p} {tcl_name(n)}" for p, n in outputs.items()) + "\n")
        for edit in edits:
            if edit[0] == "cell":
                _, cell, master, connections = edit
                tcl.write(f"eco_cell {tcl_name(cell)} {master} "
                          + " ".join(f"{p} {tcl_name(n)}" for p, n in connections) + "\n")
        for instance, pin, target in reconnections:
            if instance == "PORT":
                tcl.write(f"eco_port {tcl_name(pin)} {tcl_name(target)}\n")
            else:
                tcl.write(f"eco_connect {tcl_name(instance)} {pin} {tcl_name(target)}\n")
        for instance, master in removed_cells:
            tcl.write(f"eco_remove {tcl_name(instance)}\n")

    routed_cells = sum(1 for instance in routed.netlist.cells)
    with open(arguments.report, "w") as report:
        report.write(f"routed cells:        {routed_cells}\n")
        report.write(f"inputs changed:      {len(changed)} of "
                     f"{len({i for i, _ in changed})} registers, macros and ports\n")
        report.write(f"registers added:     {len(new_registers)}\n")
        report.write(f"registers removed:   {len(removed_registers)}\n")
        report.write(f"cells added:         {len(created_cells)}\n")
        report.write(f"cells removed:       {len(removed_cells)}\n")
        report.write(f"values left unmatched as ambiguous: {ambiguous}\n")
        report.write(f"routed nets reused, each proved: {proved}\n")
        report.write(f"patch share:         {100.0 * (len(created_cells) + len(new_registers)) / routed_cells:.2f}%\n")
        report.write("\nChanged inputs\n")
        for instance, pin in changed:
            report.write(f"  {instance} {pin}\n")
        report.write("\nRegisters added\n")
        for instance, master, _, peer in register_edits:
            report.write(f"  {instance} {master}, clocked as {peer}\n")
        report.write("\nRegisters of the routed design that the new netlist lacks\n")
        for instance in removed_registers:
            report.write(f"  {instance}\n")
        for title, cells in (("Cells added", created_cells), ("Cells removed", removed_cells)):
            report.write(f"\n{title} by master\n")
            masters = defaultdict(int)
            for _, master in cells:
                masters[master] += 1
            for master in sorted(masters):
                report.write(f"  {master:32s} {masters[master]}\n")
    print(open(arguments.report).read().split("\nChanged inputs")[0])


if __name__ == "__main__":
    main()

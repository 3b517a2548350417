#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# metal_change.py
# Netlist change in spare kinds, mapped onto the spares of the routed layout
# ------------------------------------------------------------------------------
"""Maps a netlist change written in spare kinds onto the unused spare cells of
a routed layout, and proves the changed layout equal to the new synthesis.

Usage: metal_change.py CHANGE BASE_NETLIST BASE_DEF NEW_NETLIST --lef LEF...
       --liberty LIB... --proof-dir DIR --tcl EDITS.tcl --nets NETS.txt
       --report REPORT.txt --rename RENAME.txt

The change names existing nets by a pin of the routed netlist, each with the
function that it must have; new gates and flops by their spare kind; and the
existing pins that move to a new net. Each gate takes the unused spare of its
kind nearest the pins that it drives, each flop the nearest unused spare flop
of its clock domain and edge. Every register of the changed layout is then
compared with the new synthesis, next state against next state, by random
simulation and by the solver for every register whose cone the change reaches.
"""

import argparse
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402

eco_patch.PATTERNS = 4096
eco_patch.MASK = (1 << eco_patch.PATTERNS) - 1
MASK = eco_patch.MASK

# Spare kinds: master, input pins and output pin
KINDS = {
    "inv":   ("INVx1_ASAP7_75t_R", ["A"], "Y"),
    "buf":   ("BUFx2_ASAP7_75t_R", ["A"], "Y"),
    "nand2": ("NAND2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    "nor2":  ("NOR2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    "xor2":  ("XOR2x2_ASAP7_75t_R", ["A", "B"], "Y"),
    "aoi22": ("AOI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], "Y"),
    "oai22": ("OAI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], "Y"),
    "dffh":  ("DFFHQNx1_ASAP7_75t_R", ["D"], "QN"),
    "dffl":  ("DFFLQNx1_ASAP7_75t_R", ["D"], "QN"),
}
SPARE = re.compile(r"^spare_([a-z]+\d*)_([a-z0-9]+)_([a-z0-9]+)_(\d+)$")
CLOCK_MUX = re.compile(r"^u_clock_reset\.u_clock_mux_(rx|tx|cfg)\.")


def fail(message):
    print(f"FAIL  metal change: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Change file
# ------------------------------------------------------------------------------

def read_change(path):
    """Existing nets, gates, flops and reconnected pins of the change."""
    change = {"nets": {}, "gates": [], "reconnect": []}
    try:
        lines = open(path).read().replace("\\\n", " ").splitlines()
    except OSError:
        fail(f"missing input {path}")
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split()
        where = f"{path}:{number}"
        if words[0] == "net" and len(words) >= 4 and words[2] == "=":
            name, pin = words[1], words[3]
            function = text.split(":", 1)[1].strip() if " : " in text else None
            if "/" not in pin:
                fail(f"{where}: {pin} is no INSTANCE/PIN")
            change["nets"][name] = (pin, function, where)
        elif words[0] == "gate" and len(words) >= 4 and words[1] in KINDS:
            pins = dict(word.split("=", 1) for word in words[3:] if "=" in word)
            change["gates"].append({"kind": words[1], "name": words[2], "pins": pins, "where": where,
                                    "domain": None, "register": None})
        elif words[0] == "flop" and len(words) >= 5 and words[1] in ("rx", "tx", "cfg"):
            pins = dict(word.split("=", 1) for word in words[4:] if "=" in word)
            register = pins.pop("register", None)
            if register is None:
                fail(f"{where}: flop without register=")
            change["gates"].append({"kind": words[2], "name": words[3], "pins": pins, "where": where,
                                    "domain": words[1], "register": register})
        elif words[0] == "reconnect" and len(words) == 3:
            change["reconnect"].append((words[1], words[2], where))
        else:
            fail(f"{where}: unparsed line: {line.strip()}")
    return change


# ------------------------------------------------------------------------------
# Register values
# ------------------------------------------------------------------------------

def register_key(instance):
    return instance.split("$", 1)[0] if "$" in instance else instance


def seed_registers(design, keys):
    """Register outputs take the value of their register name, so that both
    designs see the same state; QN is the complement."""
    for instance, pins in design.netlist.pins.items():
        if not design.is_sequential(instance):
            continue
        key = keys.get(instance, register_key(instance))
        value = eco_patch.leaf_value("register:" + key)
        for pin, net in pins.items():
            if pin == "QN":
                design.values[net] = MASK & ~value
            elif pin == "Q":
                design.values[net] = value


def evaluate(expression, design, registers, nets):
    """A function of registers {name} and change nets [name], with ~ & | ^."""
    def register(match):
        name = match.group(1)
        if name not in registers:
            fail(f"function names {name}, which is no register of the routed netlist")
        return f"R({name!r})"

    def net(match):
        name = match.group(1)
        if name not in nets:
            fail(f"function names [{name}], which is no net of the change")
        return f"N({name!r})"
    text = re.sub(r"\{([^}]+)\}", register, expression)
    text = re.sub(r"\[([A-Za-z_]\w*)\]", net, text)
    return eval(text, {"R": lambda name: eco_patch.leaf_value("register:" + name),
                       "N": lambda name: design.value(nets[name]), "MASK": MASK}) & MASK


# ------------------------------------------------------------------------------
# Solver
# ------------------------------------------------------------------------------

def prove(pairs, keys, folder):
    """Pairs of (design, net) that the solver shows to differ."""
    os.makedirs(folder, exist_ok=True)
    names = {}
    lines = ["(set-option :produce-models false)"]
    leaves = set()

    def leaf(design, instance, pin):
        if instance == "PORT":
            base = "port:" + pin
        elif pin in ("Q", "QN"):
            base = "register:" + keys[design].get(instance, register_key(instance))
        else:
            base = f"register:{instance}:{pin}"
        name = "leaf_" + hashlib.sha1(base.encode()).hexdigest()[:16]
        if name not in leaves:
            leaves.add(name)
            lines.append(f"(declare-const {name} Bool)")
        return f"(not {name})" if pin == "QN" else name

    def term(design, net):
        tag = id(design)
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
                names[(tag, current)] = leaf(design, instance, pin)
                stack.pop()
                continue
            pins = design.netlist.pins[instance]
            pending = [pins[p] for p in design.inputs(instance) if (tag, pins[p]) not in names]
            if pending:
                stack.extend(pending)
                continue
            master = design.netlist.cells[instance]
            inputs = {p: names[(tag, pins[p])] for p in design.inputs(instance)}
            name = f"t{len(names)}"
            lines.append(f"(define-fun {name} () Bool "
                         f"{eco_patch.smt_function(design.functions[master]['_text'][pin], inputs)})")
            names[(tag, current)] = name
            stack.pop()
        return names[(tag, net)]

    checks = []
    for (left_design, left_net), (right_design, right_net) in pairs:
        left = term(left_design, left_net)
        right = term(right_design, right_net)
        checks.append(f"(push)(assert (not (= {left} {right})))(check-sat)(pop)")
    path = os.path.join(folder, "proofs.smt2")
    with open(path, "w") as stream:
        stream.write("\n".join(lines + checks) + "\n")
    try:
        result = subprocess.run(["z3", "-smt2", "-T:600", path], capture_output=True, text=True)
    except OSError as error:
        fail(f"the solver does not run: {error}")
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
        fail(f"the solver gave {len(answers)} answers for {len(pairs)} proofs: {result.stdout[:200]} {result.stderr[:200]}")
    return [pair for pair, answer in zip(pairs, answers) if answer == "sat"]


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change")
    parser.add_argument("base_netlist")
    parser.add_argument("base_def")
    parser.add_argument("new_netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--proof-dir", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--rename", required=True, help="spare flop and the synthesized register it stands for")
    arguments = parser.parse_args()
    for path in [arguments.change, arguments.base_netlist, arguments.base_def, arguments.new_netlist] \
            + arguments.lef + arguments.liberty:
        if not os.path.exists(path):
            fail(f"missing input {path}")

    change = read_change(arguments.change)
    directions = eco_patch.read_directions(arguments.lef)
    functions = eco_patch.read_functions(arguments.liberty)
    base = eco_patch.Netlist(arguments.base_netlist)
    position = eco_patch.read_positions(arguments.base_def)
    report = []

    # Existing nets, by a pin of the routed netlist
    nets = {}
    for name, (pin, function, where) in change["nets"].items():
        instance, pin_name = pin.rsplit("/", 1)
        if instance not in base.pins or pin_name not in base.pins[instance]:
            fail(f"{where}: no pin {pin} in {arguments.base_netlist}")
        nets[name] = base.pins[instance][pin_name]

    # Spares and their state
    spares = {}
    for instance, master in base.cells.items():
        match = SPARE.match(instance)
        if match:
            region, group, kind, number = match.groups()
            spares[instance] = {"region": region, "group": group, "kind": kind, "master": master}
    if not spares:
        fail(f"{arguments.base_netlist} has no spare cells")
    before = eco_patch.Design(base, directions, functions)

    def tie_net(instance, value):
        info = spares[instance]
        return f"spare_{info['region']}_{info['group']}_{'high' if value else 'low'}"

    def unused(instance):
        info = spares[instance]
        if info["kind"] in ("tiehi", "tielo"):
            return False
        pins = base.pins[instance]
        output = KINDS[info["kind"]][2]
        if pins.get(output) and before.loads.get(pins[output]):
            return False
        ties = {tie_net(instance, 0), tie_net(instance, 1)}
        return all(net in ties for pin, net in pins.items() if pin in KINDS[info["kind"]][1])

    # Clock domain of each spare flop, from its clock net up to the clock mux
    def domain_of(instance):
        net = base.pins[instance].get("CLK")
        for _ in range(64):
            source = before.driver.get(net)
            if source is None or source[0] == "PORT":
                return None
            driver = source[0]
            match = CLOCK_MUX.match(driver)
            if match:
                return match.group(1)
            inputs = before.inputs(driver)
            if len(inputs) != 1:
                return None
            net = base.pins[driver][inputs[0]]
        return None

    # Functions of the existing nets, against the routed design's registers
    registers = {register_key(instance): instance for instance in base.cells
                 if before.is_sequential(instance) and "$" in instance}
    seed_registers(before, {})
    for name, (pin, function, where) in change["nets"].items():
        if function is None:
            continue
        value = before.value(nets[name])
        expected = evaluate(function, before, registers, nets)
        if value != expected:
            fail(f"{where}: net {nets[name]} at {pin} is not {function}")
        report.append(f"net    {name:28s} {nets[name]:40s} = {function}")

    # Gate places: in the order of the change, each gate that drives a placed
    # pin takes the nearest unused spare of its kind to the pins that it
    # drives; a gate that drives only new gates waits for the first of them.
    used = {}
    taken = set()
    new_nets = set()
    driven_by = {}
    for gate in change["gates"]:
        output = KINDS[gate["kind"]][2]
        if output not in gate["pins"]:
            fail(f"{gate['where']}: {gate['name']} drives no net")
        new_nets.add(gate["pins"][output])
        driven_by[gate["pins"][output]] = gate["name"]
    gate_names = [gate["name"] for gate in change["gates"]]
    if len(set(gate_names)) != len(gate_names):
        fail("a gate name stands twice in the change")
    readers = defaultdict(list)
    for gate in change["gates"]:
        output = KINDS[gate["kind"]][2]
        for pin, net in gate["pins"].items():
            if pin == output:
                continue
            if pin not in KINDS[gate["kind"]][1]:
                fail(f"{gate['where']}: {gate['kind']} has no input {pin}")
            if net.startswith("@"):
                if net[1:] not in nets and net[1:] not in ("high", "low"):
                    fail(f"{gate['where']}: {net} is no net of the change")
            elif net not in new_nets:
                fail(f"{gate['where']}: {net} is driven by no gate of the change")
            readers[net].append(gate["name"])
        missing = [pin for pin in KINDS[gate["kind"]][1] if pin not in gate["pins"]]
        if missing:
            fail(f"{gate['where']}: {gate['name']} leaves {' '.join(missing)} open")
    anchors = defaultdict(list)
    for pin, net, where in change["reconnect"]:
        instance, pin_name = pin.rsplit("/", 1)
        if instance not in base.pins or pin_name not in base.pins[instance]:
            fail(f"{where}: no pin {pin} in {arguments.base_netlist}")
        if net not in new_nets:
            fail(f"{where}: {net} is driven by no gate of the change")
        if instance not in position:
            fail(f"{where}: {instance} is not placed in {arguments.base_def}")
        anchors[driven_by[net]].append(position[instance])

    gates = {gate["name"]: gate for gate in change["gates"]}
    order = []
    pending = list(gate_names)
    while pending:
        # A gate that drives pins of the design stands by them alone: the
        # design's paths through it are the ones whose timing was closed.
        def known(name):
            gate = gates[name]
            net = gate["pins"][KINDS[gate["kind"]][2]]
            if anchors[name]:
                return list(anchors[name]), len(anchors[name])
            places = [used[reader][1] for reader in readers[net] if reader in used]
            return places, len(readers[net])
        best = None
        for name in pending:
            places, total = known(name)
            if places:
                best = (None, name, places)
                break
        if best is None:
            fail(f"gates {' '.join(pending)} drive nothing that is placed")
        _, name, places = best
        gate = gates[name]
        target_x = sum(x for x, _ in places) / len(places)
        target_y = sum(y for _, y in places) / len(places)
        choices = []
        for instance, info in spares.items():
            if info["kind"] != gate["kind"] or instance in taken or not unused(instance):
                continue
            if gate["domain"] is not None and domain_of(instance) != gate["domain"]:
                continue
            x, y = position[instance]
            choices.append((abs(x - target_x) + abs(y - target_y), instance))
        if not choices:
            fail(f"{gate['where']}: no unused {gate['kind']} spare"
                 + (f" on clk_{gate['domain']}" if gate["domain"] else ""))
        distance, instance = min(choices)
        taken.add(instance)
        used[name] = (instance, position[instance], distance / 1000.0)
        order.append(name)
        pending.remove(name)

    # The change applied to the netlist
    changed_nets = set()
    new_name = {net: f"metal_{net}" for net in new_nets}
    keys = {}
    for name in order:
        gate = gates[name]
        instance = used[name][0]
        pins = base.pins[instance]
        for pin, net in gate["pins"].items():
            if net.startswith("@"):
                if net in ("@high", "@low"):
                    target = tie_net(instance, net == "@high")
                else:
                    target = nets[net[1:]]
            else:
                target = new_name[net]
            if pins.get(pin) == target:
                continue
            if pin in pins:
                changed_nets.add(pins[pin])
            pins[pin] = target
            changed_nets.add(target)
        if gate["register"]:
            keys[instance] = gate["register"]
    for pin, net, where in change["reconnect"]:
        instance, pin_name = pin.rsplit("/", 1)
        changed_nets.add(base.pins[instance][pin_name])
        base.pins[instance][pin_name] = new_name[net]
    after = eco_patch.Design(base, directions, functions)
    seed_registers(after, keys)

    # Every register and output against the new synthesis
    new = eco_patch.Netlist(arguments.new_netlist)
    synthesized = eco_patch.Design(new, directions, functions)
    seed_registers(synthesized, {})
    layout_registers = {}
    for instance in base.cells:
        if after.is_sequential(instance) and "D" in base.pins[instance]:
            layout_registers[keys.get(instance, register_key(instance))] = instance
    new_registers = {register_key(instance): instance for instance in new.cells
                     if synthesized.is_sequential(instance) and "D" in new.pins[instance]}
    missing = sorted(set(new_registers) - set(layout_registers))
    if missing:
        fail(f"registers of the new synthesis with no flop in the layout: {' '.join(missing[:8])}")
    differ = []
    reached = []
    for key, instance in sorted(new_registers.items()):
        layout_net = base.pins[layout_registers[key]]["D"]
        new_net = new.pins[instance]["D"]
        if after.value(layout_net) != synthesized.value(new_net):
            differ.append(key)
        reached.append(((synthesized, new_net), (after, layout_net), key))
    outputs = [port for port, direction in new.ports.items()
               if direction == "output" and not port.startswith("scan_out")]
    for port in outputs:
        if after.value(port) != synthesized.value(port):
            differ.append(port)
    if differ:
        fail(f"{len(differ)} registers or outputs differ from the new synthesis in simulation: {' '.join(differ[:8])}")

    # The solver for every register whose cone the change reaches
    touched = set(new_name.values()) | changed_nets
    proofs = []

    def reaches(net):
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in touched:
                return True
            if current in seen:
                continue
            seen.add(current)
            source = after.driver.get(current)
            if source is None or source[0] == "PORT" or after.is_sequential(source[0]):
                continue
            stack.extend(base.pins[source[0]][p] for p in after.inputs(source[0]))
        return False
    for left, right, key in reached:
        if reaches(right[1]):
            proofs.append((left, right, key))
    pairs = [(left, right) for left, right, key in proofs]
    failed = prove_pairs(synthesized, after, keys, pairs, arguments.proof_dir)
    if failed:
        fail(f"the solver shows {len(failed)} registers to differ: "
             + " ".join(key for (left, right, key) in proofs if (left, right) in failed))

    # Database edits
    lines = ["# Generated by flow/metal_change.py from the netlist change; do not edit",
             "set block [ord::get_db_block]",
             "proc metal_name {name} {",
             "    string map {\"\\[\" \"\\\\\\[\" \"\\]\" \"\\\\\\]\"} $name",
             "}",
             "proc metal_pin {instance pin} {",
             "    set inst [[ord::get_db_block] findInst [metal_name $instance]]",
             "    if {$inst eq \"NULL\"} { error \"metal change: no instance $instance\" }",
             "    set iterm [$inst findITerm $pin]",
             "    if {$iterm eq \"NULL\"} { error \"metal change: no pin $instance/$pin\" }",
             "    return $iterm",
             "}",
             "proc metal_net {name} {",
             "    set net [[ord::get_db_block] findNet [metal_name $name]]",
             "    if {$net eq \"NULL\"} { set net [odb::dbNet_create [ord::get_db_block] $name] }",
             "    return $net",
             "}",
             "# Spares and their tie nets are dont_touch: each edit lifts that and",
             "# sets it again.",
             "proc metal_connect {instance pin net} {",
             "    set iterm [metal_pin $instance $pin]",
             "    set inst [$iterm getInst]",
             "    set inst_kept [$inst isDoNotTouch]",
             "    $inst setDoNotTouch 0",
             "    set old [$iterm getNet]",
             "    if {$old ne \"NULL\"} {",
             "        set old_kept [$old isDoNotTouch]",
             "        $old setDoNotTouch 0",
             "        $iterm disconnect",
             "        $old setDoNotTouch $old_kept",
             "    }",
             "    set net_kept [$net isDoNotTouch]",
             "    $net setDoNotTouch 0",
             "    $iterm connect $net",
             "    $net setDoNotTouch $net_kept",
             "    $inst setDoNotTouch $inst_kept",
             "}"]
    for name, (pin, function, where) in sorted(change["nets"].items()):
        instance, pin_name = pin.rsplit("/", 1)
        lines.append(f"set existing({name}) [[metal_pin {{{instance}}} {pin_name}] getNet]")
    for name in order:
        gate = gates[name]
        instance = used[name][0]
        for pin, net in sorted(gate["pins"].items()):
            if net in ("@high", "@low"):
                target = f"[metal_net {{{tie_net(instance, net == '@high')}}}]"
            elif net.startswith("@"):
                target = f"$existing({net[1:]})"
            else:
                target = f"[metal_net {{{new_name[net]}}}]"
            lines.append(f"metal_connect {{{instance}}} {pin} {target}")
    for pin, net, where in change["reconnect"]:
        instance, pin_name = pin.rsplit("/", 1)
        lines.append(f"metal_connect {{{instance}}} {pin_name} [metal_net {{{new_name[net]}}}]")
    with open(arguments.tcl, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(arguments.nets, "w") as stream:
        stream.write("\n".join(sorted(changed_nets)) + "\n")
    with open(arguments.rename, "w") as stream:
        for instance, key in sorted(keys.items()):
            stream.write(f"{instance} {new_registers[key]}\n")

    # Report
    kinds = defaultdict(int)
    for name in order:
        kinds[gates[name]["kind"]] += 1
    report.append("")
    report.append(f"{'gate':28s} {'kind':6s} {'spare':36s} {'x um':>8s} {'y um':>8s} {'to loads um':>11s}")
    for name in order:
        instance, (x, y), distance = used[name]
        report.append(f"{name:28s} {gates[name]['kind']:6s} {instance:36s} {x / 1000:8.2f} {y / 1000:8.2f} {distance:11.2f}")
    report.append("")
    report.append("Spares used   " + ", ".join(f"{kinds[kind]} {kind}" for kind in sorted(kinds))
                  + f", {len(order)} in all")
    report.append(f"Nets changed  {len(changed_nets)} ({len(new_nets)} new)")
    report.append(f"Registers     {len(new_registers)} compared in simulation, {len(proofs)} proved by the solver")
    report.append("metal change: PASS")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))


def prove_pairs(synthesized, after, keys, pairs, folder):
    """Proof with register leaves named by register, the same in both designs."""
    return prove(pairs, {synthesized: {}, after: keys}, folder)


if __name__ == "__main__":
    main()

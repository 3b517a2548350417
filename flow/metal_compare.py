#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# metal_compare.py
# Changed layout of a metal-only fix against its start
# ------------------------------------------------------------------------------
"""Usage: metal_compare.py START_DEF FINAL_DEF CHANGED_NETS

Every section of the two DEFs but NETS must be equal line for line: cells,
fill, places, pins, rows, tracks and supply wiring. In NETS, each net outside
the change must keep its entry exactly, connections and wires; each changed
net must differ. Prints the figures of the change and PASS, or FAIL.
"""

import sys


def fail(message):
    print(f"FAIL  metal compare: {message}")
    sys.exit(1)


def sections(path):
    """DEF lines by section, and NETS entries by net name."""
    parts = {}
    nets = {}
    section = "HEADER"
    current = None
    try:
        stream = open(path)
    except OSError:
        fail(f"missing input {path}")
    for line in stream:
        words = line.split()
        if words and words[0] == "END" and len(words) > 1 and words[1] == section:
            section = "BODY"
            continue
        if words and len(words) >= 2 and words[-1] == ";" and words[0] in (
                "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS",
                "NONDEFAULTRULES", "VIAS"):
            section = words[0]
            parts.setdefault(section, [])
            continue
        if section == "NETS":
            if line.startswith("    - "):
                current = line.split()[1]
                nets[current] = [line]
            elif current is not None:
                nets[current].append(line)
        elif section in ("HEADER", "BODY"):
            if not line.startswith(("#", "DESIGN", "VERSION")):
                parts.setdefault(section, []).append(line)
        else:
            parts[section].append(line)
    if "COMPONENTS" not in parts or not nets:
        fail(f"{path} has no COMPONENTS or NETS section")
    # A group's members are a set: the DEF reader keeps them in reverse order.
    if "GROUPS" in parts:
        groups = []
        for statement in " ".join(parts["GROUPS"]).split(";"):
            words = statement.split()
            if words:
                groups.append((words[:2], sorted(word for word in words[2:] if not word.startswith("+")),
                               [word for word in words[2:] if word.startswith("+")]))
        parts["GROUPS"] = sorted(groups)
    return parts, nets


def main():
    if len(sys.argv) != 4:
        fail("usage: metal_compare.py START_DEF FINAL_DEF CHANGED_NETS")
    start_path, final_path, nets_path = sys.argv[1:]
    try:
        changed = {line.strip() for line in open(nets_path) if line.strip()}
    except OSError:
        fail(f"missing input {nets_path}")
    start_parts, start_nets = sections(start_path)
    final_parts, final_nets = sections(final_path)
    escaped = {name.replace("\\", ""): name for name in final_nets}

    errors = []
    for section in sorted(set(start_parts) | set(final_parts)):
        if start_parts.get(section) != final_parts.get(section):
            errors.append(f"section {section} differs")
    kept = 0
    rerouted = []
    for name, entry in start_nets.items():
        plain = name.replace("\\", "")
        if plain in changed:
            continue
        if final_nets.get(name) != entry:
            errors.append(f"net {plain} outside the change differs")
        else:
            kept += 1
    new = []
    for plain in sorted(changed):
        name = escaped.get(plain)
        if name is None:
            errors.append(f"changed net {plain} missing from {final_path}")
            continue
        old = [key for key in start_nets if key.replace("\\", "") == plain]
        if not old:
            new.append(plain)
        elif start_nets[old[0]] == final_nets[name]:
            errors.append(f"changed net {plain} is unchanged")
        if any("ROUTED" in line for line in final_nets[name]):
            rerouted.append(plain)
    extra = set(n.replace("\\", "") for n in final_nets) - set(n.replace("\\", "") for n in start_nets) - changed
    if extra:
        errors.append(f"{len(extra)} nets new outside the change, e.g. {sorted(extra)[0]}")
    cells = sum(1 for line in start_parts["COMPONENTS"] if line.lstrip().startswith("- "))
    print(f"Cells           {cells} in both, added 0, removed 0, resized 0, moved 0 "
          f"(every section but NETS equal line for line)" if not any("section" in e for e in errors) else
          "Cells           sections differ")
    print(f"Nets kept       {kept} of {len(start_nets)} with their connections and wires unchanged")
    print(f"Nets changed    {len(changed)}: {len(new)} new, {len(changed) - len(new)} existing; "
          f"{len(rerouted)} routed again, {len(changed) - len(rerouted)} with one pin and no wire")
    if errors:
        for error in errors[:20]:
            print(f"FAIL  metal compare: {error}")
        sys.exit(1)
    print("metal compare: PASS")


if __name__ == "__main__":
    main()

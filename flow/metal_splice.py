#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# metal_splice.py
# Routed changed nets spliced into the edited DEF of a metal-only fix
# ------------------------------------------------------------------------------
"""Usage: metal_splice.py EDITED_DEF ROUTED_DEF CHANGED_NETS OUTPUT_DEF

The edited DEF holds every wire of the release but those of the changed nets.
The routed DEF comes from the scratch design in which only the changed nets
were routed. Each changed net's entry of the edited DEF takes its routed entry;
every other line stays as it was.
"""

import sys


def fail(message):
    print(f"FAIL  metal splice: {message}")
    sys.exit(1)


def net_entries(path):
    """Entries of the NETS section by net name, each a list of lines."""
    entries = {}
    inside = False
    current = None
    try:
        stream = open(path)
    except OSError:
        fail(f"missing input {path}")
    for line in stream:
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if line.startswith("    - "):
            current = line.split()[1].replace("\\", "")
            entries[current] = [line]
        elif current is not None:
            entries[current].append(line)
    if not inside:
        fail(f"{path} has no NETS section")
    return entries


def main():
    if len(sys.argv) != 5:
        fail("usage: metal_splice.py EDITED_DEF ROUTED_DEF CHANGED_NETS OUTPUT_DEF")
    edited_path, routed_path, nets_path, output_path = sys.argv[1:]
    try:
        changed = [line.strip() for line in open(nets_path) if line.strip()]
    except OSError:
        fail(f"missing input {nets_path}")
    routed = net_entries(routed_path)
    unrouted = []
    for name in changed:
        if name not in routed:
            fail(f"{routed_path} has no entry for the changed net {name}")
        if not any("ROUTED" in line for line in routed[name]):
            # A net left with its driver alone needs no wire.
            connections = sum(line.count("( ") for line in routed[name] if "ROUTED" not in line and "NEW" not in line)
            if connections > 1:
                fail(f"the changed net {name} is not routed in {routed_path}")
            unrouted.append(name)
    held = set(routed) - set(changed)
    held_routed = [name for name in held if any("ROUTED" in line for line in routed[name])]
    if held_routed:
        fail(f"{len(held_routed)} nets outside the change are routed in {routed_path}, e.g. {held_routed[0]}")

    output = []
    inside = False
    current = None
    spliced = 0
    for line in open(edited_path):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
            current = None
        elif inside and line.startswith("    - "):
            name = line.split()[1].replace("\\", "")
            current = name if name in changed else None
            if current is not None:
                output.extend(routed[name])
                spliced += 1
                continue
        elif inside and current is not None:
            continue
        output.append(line)
    if spliced != len(changed):
        fail(f"{spliced} of {len(changed)} changed nets found in {edited_path}")
    with open(output_path, "w") as stream:
        stream.writelines(output)
    print(f"metal splice: {spliced} changed nets spliced into {output_path}, {len(unrouted)} of them with one pin and "
          f"no wire ({' '.join(unrouted) or 'none'}), every other line kept")


if __name__ == "__main__":
    main()

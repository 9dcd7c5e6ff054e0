#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_wiring.py     routed wiring of two DEFs, net by net
# -----------------------------------------------------------------------------
"""Compares the routed wiring of every net in two DEF files.

Prints the nets whose wiring differs and fails when a clock net differs,
when a net of the first file is missing from the second, or when either
file has no NETS section.
"""

import sys


def read_nets(path):
    nets = {}
    clocks = set()
    inside = False
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                inside = False
                break
            stripped = line.strip()
            if name is None:
                if not stripped.startswith("- "):
                    raise ValueError(f"{path}: unexpected line in NETS: {stripped[:60]}")
                name = stripped.split()[1]
                text = []
                stripped = " ".join(stripped.split()[2:])
            if "+ USE CLOCK" in stripped:
                clocks.add(name)
            text.append(stripped)
            if stripped.endswith(";"):
                body = " ".join(text)
                start = body.find("+ ROUTED")
                nets[name] = body[start:] if start >= 0 else ""
                name = None
    if inside or not nets:
        raise ValueError(f"{path}: no complete NETS section")
    return nets, clocks


def main():
    if len(sys.argv) != 3:
        print("usage: compare_wiring.py BEFORE.def AFTER.def")
        return 2
    try:
        before, clocks = read_nets(sys.argv[1])
        after, _ = read_nets(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"WIRING FAIL: {error}")
        return 1

    missing = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    changed = sorted(name for name in before if name in after and before[name] != after[name])
    changed_clocks = [name for name in changed if name in clocks]

    for name in added:
        print(f"added    {name}")
    for name in changed:
        kind = "clock" if name in clocks else "signal"
        print(f"rerouted {name} ({kind})")
    for name in missing:
        print(f"missing  {name}")
    print(f"wiring: {len(before)} nets before, {len(after)} after, {len(added)} added, "
          f"{len(changed)} rerouted, {len(changed_clocks)} of {len(clocks)} clock nets rerouted")

    if missing or changed_clocks:
        print("WIRING FAIL: clock wiring changed or nets missing")
        return 1
    print("WIRING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

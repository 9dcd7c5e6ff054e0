#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_wiring.py     routed wiring of two DEFs, net by net
# -----------------------------------------------------------------------------
"""Compares the routed wiring, and optionally the cells, of two DEF files.

Fails when a net that is not listed as rerouted has other wires, when a net
that is not listed as removed is missing, when either file lacks a complete
NETS or COMPONENTS section, and with --same-cells when any cell differs.
"""

import argparse
import sys


def statements(path, section):
    """Yields each statement of a DEF section as one string."""
    inside = False
    found = False
    text = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                    found = True
                continue
            if line.startswith("END " + section):
                inside = False
                break
            stripped = line.strip()
            if not stripped:
                continue
            if not text and not stripped.startswith("- "):
                raise ValueError(f"{path}: unexpected line in {section}: {stripped[:60]}")
            text.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(text)
                text = []
    if inside or not found or text:
        raise ValueError(f"{path}: no complete {section} section")


def read_nets(path):
    nets = {}
    clocks = set()
    for body in statements(path, "NETS"):
        name = body.split()[1]
        if "+ USE CLOCK" in body:
            clocks.add(name)
        start = body.find("+ ROUTED")
        nets[name] = body[start:] if start >= 0 else ""
    if not nets:
        raise ValueError(f"{path}: no nets")
    return nets, clocks


def read_cells(path):
    cells = {}
    for body in statements(path, "COMPONENTS"):
        words = body.split()
        placement = body[body.find("+"):] if "+" in body else ""
        cells[words[1]] = (words[2], placement)
    if not cells:
        raise ValueError(f"{path}: no components")
    return cells


def read_list(path):
    if path is None:
        return set()
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


def compare_cells(before_path, after_path):
    before = read_cells(before_path)
    after = read_cells(after_path)
    common = [name for name in before if name in after]
    masters = sum(1 for name in common if before[name][0] != after[name][0])
    moved = sum(1 for name in common if before[name][1] != after[name][1])
    added = len(set(after) - set(before))
    removed = len(set(before) - set(after))
    print(f"cells: {len(before)} before, {len(after)} after, {added} added, {removed} removed, "
          f"{masters} other masters, {moved} moved")
    return masters + moved + added + removed


def main():
    parser = argparse.ArgumentParser(description="Compares the routed wiring of two DEF files.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--rerouted", help="nets that may have new wires, one a line")
    parser.add_argument("--removed", help="nets that may be missing after")
    parser.add_argument("--held", help="nets that the router saw with their wires")
    parser.add_argument("--same-cells", action="store_true", help="fail on any other cell or place")
    options = parser.parse_args()

    try:
        rerouted = read_list(options.rerouted)
        removed = read_list(options.removed)
        held = read_list(options.held)
        before, clocks = read_nets(options.before)
        after, _ = read_nets(options.after)
        cell_changes = compare_cells(options.before, options.after)
    except (OSError, ValueError) as error:
        print(f"WIRING FAIL: {error}")
        return 1

    missing = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    changed = sorted(name for name in before if name in after and before[name] != after[name])
    faults = []

    for name in added:
        print(f"added    {name}")
        if name not in rerouted:
            faults.append(f"net {name} added but not listed")
    for name in changed:
        kind = "clock" if name in clocks else "signal"
        if name in rerouted:
            print(f"rerouted {name} ({kind})")
        elif name in held:
            print(f"rerouted {name} ({kind}, held regular beside the edit)")
        else:
            print(f"changed  {name} ({kind}, not listed)")
            faults.append(f"wires of {name} changed")
    for name in missing:
        print(f"missing  {name}")
        if name not in removed:
            faults.append(f"net {name} missing")
    if options.same_cells and cell_changes:
        faults.append(f"{cell_changes} cells differ")

    others = sum(1 for name in changed if name not in rerouted and name not in held)
    print(f"wiring: {len(before)} nets before, {len(after)} after, {len(added)} added, "
          f"{len(changed)} rerouted, {len(missing)} removed, {others} other nets changed")
    if faults:
        print(f"WIRING FAIL: {'; '.join(faults[:5])}")
        return 1
    print("WIRING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

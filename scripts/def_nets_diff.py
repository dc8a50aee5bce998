#!/usr/bin/env python3
"""Compare the NETS entries of two DEF files of one design.

Usage: def_nets_diff.py BEFORE.def AFTER.def --changed LIST [--routes ROUTES.def]

Every net outside LIST must have the same entry, wires included, in both files. Every net in
LIST must differ (its wires were cleared before routing), and with --routes its entry in AFTER
must equal the one in ROUTES. Prints each difference and exits 1 on any.
"""
import argparse
import sys


# Read each net's entry from the NETS section
def net_entries(path):
    entries = {}
    name = None
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                name = line.split()[1].replace("\\", "")
                entries[name] = [line]
            elif name is not None:
                entries[name].append(line)
    if not inside:
        sys.exit(f"def_nets_diff: {path} has no NETS section")
    return {name: "".join(lines) for name, lines in entries.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--routes")
    args = parser.parse_args()

    changed = set(name.replace("\\", "") for name in open(args.changed).read().split())
    before = net_entries(args.before)
    after = net_entries(args.after)
    faults = []

    # Hold every other net to its entry
    for name in sorted(set(before) | set(after)):
        if name in changed:
            continue
        if before.get(name) != after.get(name):
            faults.append(f"net {name} differs outside the changed nets")

    # Check the changed nets
    routes = net_entries(args.routes) if args.routes else None
    for name in sorted(changed):
        if name not in after:
            faults.append(f"changed net {name} is missing")
            continue
        if "+ ROUTED" not in after[name]:
            faults.append(f"changed net {name} has no wires")
        if before.get(name) == after[name]:
            faults.append(f"changed net {name} is as it was")
        if routes is not None and routes.get(name) != after[name]:
            faults.append(f"changed net {name} differs from its route in {args.routes}")

    for fault in faults:
        print(f"def_nets_diff: {fault}")
    print(f"def_nets_diff: {len(after)} nets, {len(changed)} changed, "
          f"{len(faults)} differences {'besides' if faults else 'outside'} the changed nets' new wires")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

# Sign-off power split by unit and class

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["banks", "clock network", "registers", "logic"]
TOLERANCE_MW = 0.1
GENERATE = re.compile(r"^g_\w+\[\d+\]\.u_\w+$")
MACRO_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')


def fail(message):
    print(f"Error: {message}")
    sys.exit(1)


def read_groups(path):
    """Instances that the sign-off's power check counts as clock or sequential."""
    groups = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] != "GROUP":
            continue
        if len(fields) != 3 or fields[1] not in ("clock", "sequential"):
            fail(f"{path}:{number}: cannot read '{line}'")
        groups.setdefault(fields[2], set()).add(fields[1])
    if not groups:
        fail(f"{path}: no GROUP lines")
    return groups


def read_instances(path):
    rows = []
    with path.open() as table:

        # Check the header
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}:1: header is not {' '.join(HEADER)}")

        # Read each instance
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER) or not line.endswith("\n"):
                fail(f"{path}:{number}: expected {len(HEADER)} tab-separated fields and a line end")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: a power field is not a number")

            # The power tool adds in single precision, so the parts can differ from the total
            # by about 1e-7 of it.
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            rows.append((fields[0], fields[1], internal * 1e3, switching * 1e3, leakage * 1e3))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def unit_of(name, cell, role, units, blocks):
    """Unit row of one instance: a block, a unit or its generate child, or a top-level group."""
    if cell in blocks:
        return name
    parts = name.split("/")
    if len(parts) > 2 and f"{parts[0]}/{parts[1]}" in units:
        return f"{parts[0]}/{parts[1]}"
    if len(parts) > 1 and parts[0] in units:
        return parts[0]
    if name.startswith("spare_"):
        return "spare cells"
    return {"clock network": "clock tree", "registers": "port registers"}.get(role, "buffers, ties and fill")


def split(run, blocks):
    """Split one run's power; blocks maps a cell name to the split of its own run."""
    power = run / "power"
    report = json.loads((run / "report.json").read_text())
    power_mw = report["figures"]["power_mw"]
    groups = read_groups(power / "clocks.log")
    rows = read_instances(power / "instances.tsv")

    # Collect macro cell names
    macros = set()
    for library in sorted(power.glob("macro*.lib")):
        for line in library.read_text().splitlines():
            match = MACRO_CELL.match(line)
            if match:
                macros.add(match.group(1))

    # Find units and generated instances from the registers and macros below them
    units = set()
    for name, roles in groups.items():
        parts = name.split("/")
        if len(parts) > 1 and "sequential" in roles:
            units.add(parts[0])
        if len(parts) > 2 and "sequential" in roles and GENERATE.match(parts[1]):
            units.add(f"{parts[0]}/{parts[1]}")

    # Sum each unit and class
    by_unit = defaultdict(lambda: defaultdict(float))
    by_class = defaultdict(lambda: [0.0, 0.0, 0.0])
    in_blocks = defaultdict(float)
    cells = defaultdict(int)
    for name, cell, internal, switching, leakage in rows:
        if cell in blocks:
            block = blocks[cell]
            unit = unit_of(name, cell, None, units, blocks)
            cells[unit] += 1
            for role in CLASSES:
                by_unit[unit][role] += block["by_class"][role]
                in_blocks[role] += block["by_class"][role]
            continue
        if cell in macros:
            role = "banks"
        elif "clock" in groups.get(name, ()):
            role = "clock network"
        elif "sequential" in groups.get(name, ()):
            role = "registers"
        else:
            role = "logic"
        unit = unit_of(name, cell, role, units, blocks)
        cells[unit] += 1
        by_unit[unit][role] += internal + switching + leakage
        for index, value in enumerate((internal, switching, leakage)):
            by_class[role][index] += value

    # Check the sum against the run's total
    total = sum(sum(row[role] for role in CLASSES) for row in by_unit.values())
    if abs(total - power_mw) > TOLERANCE_MW:
        empty = sorted({cell for _, cell, *values in rows
                        if cell in macros and cell not in blocks and not any(values)})
        hint = f" ({', '.join(empty)} counted at 0 mW, give it with --block)" if empty else ""
        fail(f"{run}: the split adds up to {total:.3f} mW, the run's power_mw is {power_mw:.3f} mW{hint}")
    class_totals = {role: sum(row[role] for row in by_unit.values()) for role in CLASSES}
    return {"name": report["name"], "power_mw": power_mw, "total": total, "by_unit": by_unit,
            "by_class": class_totals, "own_class": by_class, "in_blocks": in_blocks, "cells": cells}


def unit_order(unit):
    generate = re.search(r"\[(\d+)\]\.u_\w+$", unit)
    kind = 0 if unit.startswith("u_") else 1
    return (kind, re.sub(r"\[\d+\]", "", unit), int(generate.group(1)) if generate else -1)


def show(result, record):
    name = result["name"]
    print(f"{name}: power_mw {result['power_mw']:.3f} in report.json, split sum {result['total']:.3f}")

    # Compare with the recorded figure
    if record:
        recorded = None
        for line in record.read_text().splitlines():
            fields = line.split(",")
            if len(fields) == 3 and fields[0] == name and fields[1] == "power_mw":
                recorded = float(fields[2])
        if recorded is None:
            fail(f"{record}: no power_mw row for {name}")
        if abs(recorded - result["power_mw"]) > 0.001:
            fail(f"{record}: {name} power_mw {recorded} differs from report.json {result['power_mw']:.4f}")
        print(f"{name}: power_mw {recorded} in {record}, equal to report.json within its 6 digits")

    # Print the unit table
    print()
    print(f"{'Unit':34} {'Cells':>7} {'Banks':>8} {'Clock':>8} {'Regs':>8} {'Logic':>8} {'Total':>8} "
          f"{'Share':>7}")
    total = result["total"]
    generated = defaultdict(lambda: [0, 0.0])
    for unit in sorted(result["by_unit"], key=unit_order):
        row = result["by_unit"][unit]
        power = sum(row[role] for role in CLASSES)
        columns = " ".join(f"{row[role]:8.3f}" for role in CLASSES)
        print(f"{unit:34} {result['cells'][unit]:7d} {columns} {power:8.3f} {100 * power / total:6.2f}%")
        generate = re.match(r"^(.*/g_\w+)\[\d+\](\.u_\w+)$", unit)
        if generate:
            family = generate.group(1) + "[*]" + generate.group(2)
            generated[family][0] += 1
            generated[family][1] += power
    columns = " ".join(f"{result['by_class'][role]:8.3f}" for role in CLASSES)
    print(f"{'Sum':34} {sum(result['cells'].values()):7d} {columns} {total:8.3f} {100.0:6.2f}%")
    for family, (count, power) in sorted(generated.items()):
        print(f"{family + ' together':34} {count:7d} {'':35} {power:8.3f} {100 * power / total:6.2f}%")

    # Print the class table
    print()
    print(f"{'Class':16} {'Internal':>9} {'Switching':>10} {'Leakage':>9} {'Own':>9} {'Blocks':>9} "
          f"{'Total':>9} {'Share':>7}")
    for role in CLASSES:
        internal, switching, leakage = result["own_class"][role]
        own = internal + switching + leakage
        block = result["in_blocks"][role]
        print(f"{role:16} {internal:9.3f} {switching:10.3f} {leakage:9.4f} {own:9.3f} {block:9.3f} "
              f"{result['by_class'][role]:9.3f} {100 * result['by_class'][role] / total:6.2f}%")
    print()
    print("Figures in mW. A register's clock-pin internal power is in registers, and the switching of the")
    print("clock nets, the registers' clock-pin capacitance included, is in clock network with their drivers.")


# Read the command line
parser = argparse.ArgumentParser(description="Split a sign-off power run by unit and class")
parser.add_argument("run", type=Path, help="sign-off run folder, for example build/signoff/scd_strip_eco2")
parser.add_argument("--block", action="append", default=[], metavar="CELL=RUN",
                    help="count each instance of CELL at the power of that cell's own run")
parser.add_argument("--record", type=Path, help="run table to compare power_mw with (runs/signoff.csv)")
arguments = parser.parse_args()

# Split each block's run first
blocks = {}
for pair in arguments.block:
    cell, _, folder = pair.partition("=")
    if not folder:
        fail(f"--block {pair}: expected CELL=RUN")
    print(f"Reading {cell} from {folder}")
    blocks[cell] = split(Path(folder), {})
    show(blocks[cell], arguments.record)
    print()

print(f"Reading {arguments.run}")
show(split(arguments.run, blocks), arguments.record)

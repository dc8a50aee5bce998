# Supply current density against the derated limit

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

# The sign-off ir check measures at the workload's own power (its help: "At that power, the
# static drop ..."), and its current files hold that current in amperes. The specification
# judges current density at 1.25 times that power, so every current is scaled here.
WORKLOAD_SCALE = 1.25
DERATE = 0.5
MARGIN = 0.70
BUCKET_UM = 20.0
TOLERANCE_UM = 0.002
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Read the command line
parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--shapes", required=True)
parser.add_argument("--currents", required=True, help="folder of NET.current.csv files")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--partitions", nargs="*", default=[], help="macros whose supply pins are judged as grid wires")
arguments = parser.parse_args()
print(f"== current density {arguments.level}: {WORKLOAD_SCALE} x the sign-off current, "
      f"limit {MARGIN:.0%} of {DERATE:.0%} of the LEF's DC limit")

# Read the DC limits of the technology LEF
if not os.path.isfile(arguments.lef):
    fail(f"no technology LEF {arguments.lef}")
lef_limits = {}
layer = None
with open(arguments.lef) as lef:
    for line in lef:
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
        elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            lef_limits[layer] = float(words[2])
if not lef_limits:
    fail(f"no DCCURRENTDENSITY in {arguments.lef}")
print("== current density: LEF limits " + ", ".join(f"{name} {value:g}" for name, value in lef_limits.items()))


# Read a cut layer's figure per cut and a metal layer's per um of width, as the specification's
# current-density table does.
def limit(layer_name):
    if layer_name not in lef_limits:
        fail(f"layer {layer_name} has no DCCURRENTDENSITY in {arguments.lef}")
    return lef_limits[layer_name] * DERATE * MARGIN


# Read the supply shapes
if not os.path.isfile(arguments.shapes):
    fail(f"no shapes file {arguments.shapes}")
wires = defaultdict(list)
partition_pins = defaultdict(list)
vias = defaultdict(list)
pins = defaultdict(list)
with open(arguments.shapes) as shapes:
    for line in shapes:
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 9:
            fail(f"unparsed shape line: {line.strip()}")
        kind, net, name, cut, cuts = words[:5]
        box = tuple(float(value) for value in words[5:])
        if kind == "wire":
            wires[(net, name)].append(box)
        elif kind == "pin":
            pins[net].append(box)
        elif kind == "macro" and cut in arguments.partitions:
            partition_pins[(net, name)].append((cut, box))
        elif kind == "macro":
            continue
        elif kind == "via":
            vias[(net, name)].append({"cut": cut, "cuts": int(cuts), "box": box, "rows": []})
        else:
            fail(f"unparsed shape line: {line.strip()}")


# Index boxes by bucket
def buckets(box):
    for column in range(int(box[0] // BUCKET_UM), int(box[2] // BUCKET_UM) + 1):
        for row in range(int(box[1] // BUCKET_UM), int(box[3] // BUCKET_UM) + 1):
            yield column, row


def index(items, box_of):
    table = defaultdict(list)
    for item in items:
        for key in buckets(box_of(item)):
            table[key].append(item)
    return table


def contains(box, x, y):
    return (box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM
            and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM)


def bucket_of(x, y):
    return int(x // BUCKET_UM), int(y // BUCKET_UM)


def distance(box, x, y):
    return abs((box[0] + box[2]) / 2 - x) + abs((box[1] + box[3]) / 2 - y)


def in_pin(pin_index, x, y):
    return any(contains(box, x, y) for box in pin_index.get(bucket_of(x, y), []))


# Find the width of a metal segment that no single wire holds but several abutting ones carry
# A tap, its stem and the strap that the stem joins are separate boxes of one rail on one layer,
# and a segment can run from one into the next. The segment is cut where the boxes that cover
# it begin or end; each piece takes the widest box that covers it, and the segment the
# narrowest piece. A piece that no box covers leaves the segment unmatched (None).
def chained_width(layer_index, x0, y0, x1, y1, horizontal):
    low, high = (min(x0, x1), max(x0, x1)) if horizontal else (min(y0, y1), max(y0, y1))
    across = y0 if horizontal else x0
    boxes = []
    seen = set()
    for column in range(int(min(x0, x1) // BUCKET_UM), int(max(x0, x1) // BUCKET_UM) + 1):
        for row in range(int(min(y0, y1) // BUCKET_UM), int(max(y0, y1) // BUCKET_UM) + 1):
            for box in layer_index.get((column, row), []):
                if box in seen:
                    continue
                seen.add(box)
                start, end, side0, side1 = (box[0], box[2], box[1], box[3]) if horizontal else (box[1], box[3], box[0], box[2])
                if side0 - TOLERANCE_UM <= across <= side1 + TOLERANCE_UM and start <= high + TOLERANCE_UM and end >= low - TOLERANCE_UM:
                    boxes.append((start, end, side1 - side0))
    if not boxes:
        return None
    if high - low <= TOLERANCE_UM:
        return max(width for start, end, width in boxes)
    cuts = sorted({low, high} | {value for start, end, width in boxes for value in (start, end) if low < value < high})
    narrowest = None
    for left, right in zip(cuts, cuts[1:]):
        middle = (left + right) / 2
        widths = [width for start, end, width in boxes if start - TOLERANCE_UM <= middle <= end + TOLERANCE_UM]
        if not widths:
            return None
        narrowest = max(widths) if narrowest is None else min(narrowest, max(widths))
    return narrowest


failed = False
summary = []
for net in arguments.nets:
    # Read the current file of this rail
    current_file = os.path.join(arguments.currents, f"{net}.current.csv")
    if not os.path.isfile(current_file):
        fail(f"no current file {current_file}")
    wire_index = {name: index(boxes, lambda box: box) for (owner, name), boxes in wires.items() if owner == net}
    partition_index = {name: index(items, lambda item: item[1]) for (owner, name), items in partition_pins.items() if owner == net}
    via_index = {name: index(items, lambda item: item["box"]) for (owner, name), items in vias.items() if owner == net}
    pin_index = index(pins[net], lambda box: box)
    if not wire_index and not via_index and not partition_index:
        fail(f"no supply shapes of {net} in {arguments.shapes}")
    print(f"== current density {net}: reading {current_file}")

    # Judge each wire segment and collect each via segment
    worst = {}
    counts = defaultdict(int)
    unmatched = []
    pin_segments = 0
    pin_worst = 0.0
    chained = 0
    rows = 0
    with open(current_file, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            fail(f"{current_file} has the header {header}, not {HEADER}")
        for row in reader:
            rows += 1
            if len(row) != 7:
                fail(f"unparsed line {rows + 1} of {current_file}: {row}")
            try:
                layer0, x0, y0, layer1, x1, y1 = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5])
                amperes = abs(float(row[6]))
            except ValueError:
                fail(f"unparsed line {rows + 1} of {current_file}: {row}")
            milliamperes = amperes * 1000.0 * WORKLOAD_SCALE

            # Find the grid wire that carries a metal segment
            # Each candidate holds the whole segment, so the widest of them gives its cross-section;
            # a via's landing pad inside a wider strap then does not stand for the strap. A segment
            # on a partition's supply pin is reported under the partition's name, although the
            # level's vias onto that pin cover it too.
            if layer0 == layer1:
                middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
                label = layer0
                owners = [(master, box) for master, box in partition_index.get(layer0, {}).get(bucket_of(middle_x, middle_y), [])
                          if contains(box, x0, y0) and contains(box, x1, y1)]
                if owners:
                    label = f"{layer0} of {owners[0][0]} pins"
                    candidates = [box for master, box in owners]
                else:
                    candidates = [box for box in wire_index.get(layer0, {}).get(bucket_of(middle_x, middle_y), [])
                                  if contains(box, x0, y0) and contains(box, x1, y1)]
                horizontal = abs(y1 - y0) <= abs(x1 - x0)
                if candidates:
                    width = max((box[3] - box[1]) if horizontal else (box[2] - box[0]) for box in candidates)
                else:
                    width = chained_width(wire_index.get(layer0, {}), x0, y0, x1, y1, horizontal)
                if width is None:
                    if in_pin(pin_index, x0, y0) or in_pin(pin_index, x1, y1):
                        pin_segments += 1
                        pin_worst = max(pin_worst, milliamperes)
                        continue
                    unmatched.append(row)
                    continue
                if not candidates:
                    chained += 1
                density = milliamperes / width
                counts[label] += 1
                if label not in worst or density > worst[label][0]:
                    worst[label] = (density, "mA/um", f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), {width:.2f} um wide", layer0)
                continue

            # Find the via array that holds a via segment
            pair = f"{layer0}>{layer1}"
            if pair not in via_index:
                pair = f"{layer1}>{layer0}"
            # A node of a via segment can sit on a wire just outside the array, so one node inside
            # it is enough, and the nearest array wins.
            nearby = via_index.get(pair, {}).get(bucket_of(x0, y0), []) + via_index.get(pair, {}).get(bucket_of(x1, y1), [])
            candidates = [item for item in nearby if contains(item["box"], x0, y0) and contains(item["box"], x1, y1)]
            if not candidates:
                candidates = sorted((item for item in nearby if contains(item["box"], x0, y0) or contains(item["box"], x1, y1)),
                                    key=lambda item: distance(item["box"], (x0 + x1) / 2, (y0 + y1) / 2))
            if not candidates:
                if in_pin(pin_index, x0, y0) or in_pin(pin_index, x1, y1):
                    pin_segments += 1
                    pin_worst = max(pin_worst, milliamperes)
                    continue
                unmatched.append(row)
                continue
            candidates[0]["rows"].append(milliamperes)

    # Share each array's cuts evenly among its segments
    # The current files model a via array as a few resistors, each for a share of its cuts. The
    # share of the worst resistor is taken for every cut, which is no better than the mean.
    for (owner, pair), items in vias.items():
        if owner != net:
            continue
        for item in items:
            if not item["rows"]:
                continue
            per_cut = max(item["rows"]) * len(item["rows"]) / item["cuts"]
            cut = item["cut"]
            counts[cut] += 1
            if cut not in worst or per_cut > worst[cut][0]:
                box = item["box"]
                worst[cut] = (per_cut, "mA/cut", f"array of {item['cuts']} cuts at ({(box[0] + box[2]) / 2:.2f}, "
                              f"{(box[1] + box[3]) / 2:.2f}), {len(item['rows'])} segments", cut)
    print(f"== current density {net}: {rows} segments read, {pin_segments} of them inside instance pins "
          f"(not judged, at most {pin_worst:.4f} mA), {chained} across abutting wires")

    # Stop on segments that no grid shape carries
    if unmatched:
        for row in unmatched[:5]:
            print(f"   no grid shape carries {','.join(row)}")
        fail(f"{len(unmatched)} segments of {net} lie on no grid wire or via of the database")
    if rows == 0:
        fail(f"{current_file} holds no segment")

    # Report the worst figure per layer, and per layer of each partition's pins
    # The share is of the limit used, 70% of the derated limit; the derated share follows it.
    order = {name: position for position, name in enumerate(lef_limits)}
    for name in sorted(worst, key=lambda key: (order.get(worst[key][3], 99), key)):
        figure, unit, place, layer_name = worst[name]
        bar = limit(layer_name)
        share = figure / bar
        verdict = "ok" if share < 1.0 else "OVER"
        failed = failed or share >= 1.0
        print(f"   {net:4} {name:10} worst {figure:9.4f} {unit:6} limit {bar:7.4f} ({share:6.1%}, {share * MARGIN:5.1%} of derated) "
              f"{counts[name]:7d} {'arrays' if unit == 'mA/cut' else 'segments'}  {verdict}  {place}")
        summary.append((net, name, share))

# Give the verdict
worst_share = max(share for net, name, share in summary)
worst_items = [f"{net} {name}" for net, name, share in summary if share == worst_share]
if failed:
    print(f"FAIL: current density {arguments.level}: worst {worst_share:.1%} of the limit ({', '.join(worst_items)})")
    sys.exit(1)
print(f"PASS: current density {arguments.level}: worst {worst_share:.1%} of the limit ({', '.join(worst_items)})")

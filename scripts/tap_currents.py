# Supply tap currents

import argparse
import csv
import os
import re
import sys
import tomllib

# The sign-off ir check feeds each rail at the points of [power] sources and measures at the
# workload's own power; the specification's figures are at 1.25 times that power.
WORKLOAD_SCALE = 1.25
DERATE = 0.5
MARGIN = 0.70
SUM_TOLERANCE = 0.02
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Read the command line
parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True, help="sign-off configuration with [power] sources")
parser.add_argument("--currents", required=True, help="folder of NET.current.csv and NET.log files")
parser.add_argument("--lef", required=True, help="technology LEF with the DC limits")
parser.add_argument("--tap-width", type=float, default=24.0, help="tap width in um, also the side of the fed square")
parser.add_argument("--volts", type=float, default=1.2)
arguments = parser.parse_args()
half = arguments.tap_width / 2

# Read the taps
if not os.path.isfile(arguments.config):
    fail(f"no configuration {arguments.config}")
with open(arguments.config, "rb") as handle:
    config = tomllib.load(handle)
sources = config.get("power", {}).get("sources", {})
if not sources:
    fail(f"no [power] sources in {arguments.config}")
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

print(f"== tap currents: {sum(len(points) for points in sources.values())} taps from {arguments.config}, "
      f"{WORKLOAD_SCALE} x the sign-off current")

total_worst = 0.0
for net, points in sources.items():
    # Read the rail's total power from the solver's log
    log_file = os.path.join(arguments.currents, f"{net}.log")
    current_file = os.path.join(arguments.currents, f"{net}.current.csv")
    for file in (log_file, current_file):
        if not os.path.isfile(file):
            fail(f"no file {file}")
    with open(log_file) as handle:
        match = re.search(r"Total power\s*:\s*([0-9.eE+-]+)\s*W", handle.read())
    if not match:
        fail(f"no total power in {log_file}")
    rail_ma = float(match.group(1)) / arguments.volts * 1000.0

    # Sum the current that leaves each tap's fed square
    # A segment with one node on the tap's layer inside the square and the other node outside it,
    # or on another layer, carries current out of that tap.
    def tap_of(layer, x, y):
        for number, (tap_layer, tap_x, tap_y) in enumerate(points):
            if layer == tap_layer and abs(x - tap_x) <= half and abs(y - tap_y) <= half:
                return number
        return None

    taps_ma = [0.0] * len(points)
    segments = [0] * len(points)
    rows = 0
    with open(current_file, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            fail(f"{current_file} has the header {header}, not {HEADER}")
        for row in reader:
            rows += 1
            try:
                layer0, x0, y0 = row[0], float(row[1]), float(row[2])
                layer1, x1, y1 = row[3], float(row[4]), float(row[5])
                amperes = abs(float(row[6]))
            except (ValueError, IndexError):
                fail(f"unparsed line {rows + 1} of {current_file}: {row}")
            tap0 = tap_of(layer0, x0, y0)
            tap1 = tap_of(layer1, x1, y1)
            if tap0 == tap1:
                continue
            for tap in (tap0, tap1):
                if tap is not None:
                    taps_ma[tap] += amperes * 1000.0
                    segments[tap] += 1
    print(f"== tap currents {net}: {rows} segments read, rail {rail_ma:.2f} mA at the workload's power")

    # Report each tap against the derated limit across its width
    for number, (layer, x, y) in enumerate(points):
        if layer not in lef_limits:
            fail(f"layer {layer} has no DCCURRENTDENSITY in {arguments.lef}")
        limit = lef_limits[layer] * DERATE * MARGIN
        if segments[number] == 0:
            fail(f"no segment leaves the {net} tap at ({x}, {y}) on {layer}")
        scaled = taps_ma[number] * WORKLOAD_SCALE
        density = scaled / arguments.tap_width
        total_worst = max(total_worst, density / limit)
        print(f"   {net:4} tap {number + 1} {layer} ({x:8.2f}, {y:8.2f})  {arguments.tap_width:.0f} um  "
              f"{taps_ma[number]:7.2f} mA  x{WORKLOAD_SCALE}: {scaled:7.2f} mA  {density:6.3f} mA/um  "
              f"({density / limit:6.1%} of {limit:.2f})  "
              f"{taps_ma[number] / rail_ma:6.1%} of the rail")

    # Stop when the taps do not account for the rail's current
    fed = sum(taps_ma)
    print(f"   {net:4} all taps {fed:7.2f} mA against {rail_ma:.2f} mA from the solver's power")
    if abs(fed - rail_ma) > SUM_TOLERANCE * rail_ma:
        fail(f"the {net} taps carry {fed:.2f} mA, not the rail's {rail_ma:.2f} mA")

print(f"PASS: tap currents: worst tap at {total_worst:.1%} of its layer's bar across its width")

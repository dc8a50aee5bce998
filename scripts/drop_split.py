# Split a supply segment's current by its sources
#
# The sign-off's drop analysis writes, beside its current files, the script that made them
# (ir/NET.tcl: the power of each instance, the layers' resistances, the feed points). This
# script writes a copy of it in which only the instances that --keep names draw their power
# (all others draw none), runs it with OpenROAD in a folder of its own, and prints the current
# of the segments near each --at point, in the sign-off's run and in this one. The solver is
# linear, so a segment's current in the copy is the part of its sign-off current that those
# instances drive. The current files hold magnitudes without direction, so the share is exact
# only where the kept part and the rest flow the same way (a share over 100% means they
# oppose). A diagnostic: it judges nothing.
#
#   python3 scripts/drop_split.py --script build/signoff/scd/ir/VDD.tcl --keep 'u_strip?' \
#       --out build/checks/split/strips --at 613.5 2899.26

import argparse
import csv
import fnmatch
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--script", required=True, help="the sign-off's ir/NET.tcl")
parser.add_argument("--keep", nargs="+", required=True, help="instance name patterns that keep their power")
parser.add_argument("--out", required=True, help="folder of this run")
parser.add_argument("--at", nargs=2, type=float, action="append", default=[], metavar=("X", "Y"))
parser.add_argument("--radius", type=float, default=2.0, help="um around each point")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


if not os.path.isfile(arguments.script):
    fail(f"no drop script {arguments.script}")
source_dir = os.path.dirname(os.path.abspath(arguments.script))
stem = os.path.basename(arguments.script)[:-len(".tcl")]
os.makedirs(arguments.out, exist_ok=True)
out_dir = os.path.abspath(arguments.out)

# Copy the script, with the power list cut down and the run's folder moved
lines = open(arguments.script).read().split("\n")
if not any(line.startswith("set ::so::watts ") for line in lines):
    fail(f"{arguments.script} sets no power list (set ::so::watts)")
patterns = " ".join("{" + pattern + "}" for pattern in arguments.keep)
cut = f"""set ::so::kept 0
set ::so::cut [dict create]
dict for {{name watts}} $::so::watts {{
    set keep 0
    foreach pattern [list {patterns}] {{ if {{[string match $pattern $name]}} {{ set keep 1 }} }}
    if {{$keep}} {{ dict set ::so::cut $name $watts; incr ::so::kept }} else {{ dict set ::so::cut $name 0.0 }}
}}
if {{$::so::kept == 0}} {{ puts "Error: no instance matches [list {patterns}]"; exit 1 }}
puts "drop_split: $::so::kept instances keep their power"
set ::so::watts $::so::cut"""
copy = []
for line in lines:
    if line.startswith("set ::so::here "):
        line = f'set ::so::here "{out_dir}"'
    if line.startswith("set ::so::sources "):
        copy.append(cut)
    copy.append(line)
script = os.path.join(out_dir, f"{stem}.tcl")
with open(script, "w") as handle:
    handle.write("\n".join(copy))

# Run it where its output files land
log = os.path.join(out_dir, f"{stem}.log")
with open(log, "w") as handle:
    result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script],
                            cwd=out_dir, stdout=handle, stderr=subprocess.STDOUT)
text = open(log).read()
if result.returncode != 0 or "SCRIPT FINISHED" not in text or "drop_split:" not in text:
    fail(f"the drop analysis did not finish; see {log}")
print([line for line in text.split("\n") if line.startswith("drop_split:")][0])


# Read the segments near the points from both current files
def near(current_file):
    found = {}
    if not os.path.isfile(current_file):
        fail(f"no current file {current_file}")
    with open(current_file, newline="") as handle:
        reader = csv.reader(handle)
        next(reader, None)
        for row in reader:
            if len(row) != 7:
                fail(f"unparsed line in {current_file}: {row}")
            ends = ((float(row[1]), float(row[2])), (float(row[4]), float(row[5])))
            for x, y in arguments.at:
                if any(abs(ex - x) <= arguments.radius and abs(ey - y) <= arguments.radius for ex, ey in ends):
                    found[(row[0], ends[0], row[3], ends[1])] = abs(float(row[6])) * 1000.0
    return found


full = near(os.path.join(source_dir, f"{stem}.current.csv"))
part = near(os.path.join(out_dir, f"{stem}.current.csv"))
if not full:
    fail("no segment lies near the points")
print(f"{'segment':64} {'sign-off mA':>12} {'kept mA':>10} {'share':>6}")
for key in sorted(full, key=lambda key: (key[1][1], key[1][0])):
    layer0, end0, layer1, end1 = key
    name = f"{layer0} ({end0[0]:.3f}, {end0[1]:.3f}) {layer1} ({end1[0]:.3f}, {end1[1]:.3f})"
    kept = part.get(key, 0.0)
    share = f"{kept / full[key]:6.1%}" if full[key] > 0 else "     -"
    print(f"{name:64} {full[key]:12.5f} {kept:10.5f} {share}")

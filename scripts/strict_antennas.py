# Stricter antenna report

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# The kit's limit for cumulative metal over gate area is 200. The sign-off's closing notes let
# a ratio up to 220 stand, so only that rule gets the allowance, and a marker of any other rule
# fails.
LIMIT = 200.0
ALLOWED = 220.0
METAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUMULATIVE = dict(zip(METAL_LAYERS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4",
                                     "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]))
LAYER_RATIOS = ["m1_ratio", "v1_ratio", "m2_ratio", "v2_ratio", "m3_ratio", "v3_ratio", "m4_ratio",
                "v4_ratio", "m5_ratio", "tv1_ratio", "tm1_ratio", "tv2_ratio", "tm2_ratio"]
GATE_SPAN = 10.0


def fail(message):
    print(f"STRICT ANTENNA FAIL: {message}")
    sys.exit(1)


def points(text):
    pairs = re.findall(r"(-?[\d.]+),(-?[\d.]+)", text)
    return [(float(x), float(y)) for x, y in pairs]


def place(x, y):
    return f"({x:.3f}, {y:.3f})"


# Read the command line
parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="lyrdb written by the stricter deck")
parser.add_argument("--gds", help="GDS that the deck read, for the placements of marked cells")
parser.add_argument("--top", required=True, help="top cell")
arguments = parser.parse_args()

# Read the report
try:
    root = ElementTree.parse(arguments.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"the report {arguments.report} can't be read ({error})")
items = root.find("items")
categories = root.find("categories")
if root.tag != "report-database" or items is None or categories is None:
    fail(f"{arguments.report} is no report database with categories and items")
top_cell = root.findtext("top-cell")
if top_cell != arguments.top:
    fail(f"the report's top cell is {top_cell}, not {arguments.top}")
descriptions = {c.findtext("name"): c.findtext("description") or "" for c in categories.iter("category")}
print(f"Report {arguments.report}: {len(items)} markers in {len(descriptions)} rule categories")

# Collect the markers
markers = []
for item in items:
    category = (item.findtext("category") or "").strip("'")
    cell = item.findtext("cell") or ""
    polygon = None
    ratios = {}
    for value in item.iter("value"):
        text = value.text or ""
        tagged = re.match(r"\[#(\w+)\] float: (\S+)", text)
        if tagged:
            ratios[tagged.group(1)] = float(tagged.group(2))
        elif re.match(r"(polygon|box): ", text):
            polygon = points(text)
    if not polygon:
        fail(f"a marker of {category} in {cell} has no shape")
    rule = re.match(r"Ant\.b_(\w+)$", category)
    ratio_name = CUMULATIVE.get(rule.group(1)) if rule else None
    limit = re.search(r"= (\d+(?:\.\d+)?)\.?$", descriptions.get(category, ""))
    markers.append({
        "category": category,
        "cell": cell,
        "layer": rule.group(1) if rule else None,
        "polygon": polygon,
        "ratios": ratios,
        "ratio": ratios.get(ratio_name) if ratio_name else None,
        "limit": float(limit.group(1)) if limit else None,
    })

# Group the markers into gates
# Every gate on one net carries the same layer ratios, so markers are grouped by cell and ratios,
# and then split where their polygons lie more than GATE_SPAN apart.
groups = {}
for marker in markers:
    net = tuple(round(marker["ratios"].get(name, -1.0), 6) for name in LAYER_RATIOS)
    if all(value < 0 for value in net):
        net = (marker["category"], tuple(marker["polygon"]))
    groups.setdefault((marker["cell"], net), []).append(marker)
gates = []
for group in groups.values():
    clusters = []
    for marker in group:
        x, y = marker["polygon"][0]
        near = [c for c in clusters if any(abs(x - m["polygon"][0][0]) <= GATE_SPAN
                                           and abs(y - m["polygon"][0][1]) <= GATE_SPAN for m in c)]
        merged = [marker]
        for cluster in near:
            merged += cluster
            clusters.remove(cluster)
        clusters.append(merged)
    gates += clusters

# Find where marked cells are placed
# A marker in a cell below the top stands in every placement of that cell.
placements = {arguments.top: [("", None)]}
lower_cells = sorted({m["cell"] for m in markers} - {arguments.top})
try:
    import klayout.db as layout_db
except ImportError:
    layout_db = None
    if lower_cells:
        print(f"No klayout module, so markers in {', '.join(lower_cells)} are given in local coordinates only")
if lower_cells and layout_db and arguments.gds:
    options = layout_db.LoadLayoutOptions()
    options.layer_map = layout_db.LayerMap()
    options.create_other_layers = False
    layout = layout_db.Layout()
    layout.read(arguments.gds, options)
    for name in lower_cells:
        cell = layout.cell(name)
        if cell is None:
            fail(f"cell {name} of the report is not in {arguments.gds}")
        placements[name] = []
        for parent in cell.each_parent_inst():
            if layout.cell(parent.parent_cell_index()).name != arguments.top:
                fail(f"cell {name} is placed below another cell, which this reader does not follow")
            instance = parent.child_inst()
            label = instance.property(1) or f"placed at {instance.dcplx_trans}"
            placements[name].append((str(label), instance.dcplx_trans))
        if not placements[name]:
            fail(f"cell {name} is not placed in {arguments.top}")
for name in lower_cells:
    placements.setdefault(name, [("", None)])

# Judge each gate
worst = 0.0
misses = []
print(f"{len(gates)} gates marked (allowed cumulative ratio {ALLOWED:g} against the limit of {LIMIT:g})")
for number, gate in enumerate(sorted(gates, key=lambda g: -max(m["ratio"] or 1e9 for m in g)), 1):
    cell = gate[0]["cell"]
    polygons = {tuple(m["polygon"]) for m in gate}
    xs = [x for polygon in polygons for x, _ in polygon]
    ys = [y for polygon in polygons for _, y in polygon]
    layers = sorted({m["layer"] for m in gate if m["layer"]}, key=METAL_LAYERS.index)
    ratios = {}
    for marker in gate:
        ratios.update(marker["ratios"])
    rated = [(ratios[CUMULATIVE[layer]], layer) for layer in METAL_LAYERS if CUMULATIVE[layer] in ratios]
    ratio, ratio_layer = max(rated, key=lambda pair: pair[0]) if rated else (None, None)
    others = sorted({m["category"] for m in gate if not m["layer"]})
    if others or ratio is None or any(m["limit"] != LIMIT for m in gate):
        verdict = "FAIL (a rule without the allowance, or no ratio in the report)"
    elif ratio > ALLOWED:
        verdict = f"FAIL (over {ALLOWED:g})"
    else:
        verdict = f"stands (at most {ALLOWED:g})"
    if verdict.startswith("FAIL"):
        misses.append(number)
    if ratio is not None:
        worst = max(worst, ratio)
    ratio_text = f"ratio {ratio:.2f} cumulative Metal1 to {ratio_layer}" if ratio is not None else "no ratio in the report"
    first = f", first over the limit on {layers[0]}" if layers else ""
    print(f"gate {number}: {ratio_text}{first}, {len(polygons)} gate polygons, {verdict}")
    if others:
        print(f"    rules {', '.join(others)}")
    for label, transform in placements[cell]:
        if transform is None:
            where = "" if cell == arguments.top else ", in the cell's coordinates and in every placement"
            print(f"    in {cell} at {place(min(xs), min(ys))} to {place(max(xs), max(ys))}{where}")
            continue
        box = transform * layout_db.DBox(min(xs), min(ys), max(xs), max(ys))
        print(f"    in {cell} {label} at {place(box.left, box.bottom)} to {place(box.right, box.top)},"
              f" local {place(min(xs), min(ys))}")

# Give the verdict
if misses:
    print(f"STRICT ANTENNA FAIL: {len(misses)} of {len(gates)} gates fail, worst ratio {worst:.2f}")
    sys.exit(1)
print(f"STRICT ANTENNA PASS: {len(gates)} gates marked, worst ratio {worst:.2f} (at most {ALLOWED:g})")

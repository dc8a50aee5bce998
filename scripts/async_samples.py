# Single-flop samples of asynchronous signals

import argparse
import fnmatch
import glob
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict, deque

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
         "$dffsr", "$dffsre"}
UNREAD = {"$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$mem", "$mem_v2"}
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}
WIRES = {"$pos", "$buf"}
DATA_PINS = ("D", "EN", "SRST", "CE")
PIN_ROLES = {frozenset({"SRST"}): "synchronous reset", frozenset({"EN"}): "enable", frozenset({"CE"}): "enable"}
ASYNC_PINS = ("ARST", "ALOAD", "AD", "SET", "CLR")
START = time.time()


def say(message):
    print(f"== async_samples [{time.time() - START:5.1f} s]: {message}", flush=True)


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


# Read the command line
parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design description whose files, clocks and resets are read")
parser.add_argument("--copy", required=True, help="RTL copy that takes the place of the description's own copy")
parser.add_argument("--work", required=True, help="folder for the Yosys script, log and netlist")
parser.add_argument("--allow", required=True, help="allowed samples, each with its reason")
parser.add_argument("--synchronous", action="append", default=[],
                    help="comma-separated clocks that are related; every other pair is asynchronous")
parser.add_argument("--mode", action="append", default=[], help="PORT=VALUE held in the checked mode")
parser.add_argument("--liberty", action="append", default=[], help="Liberty files of the cells and macros in the RTL")
parser.add_argument("--shown", type=int, default=8, help="endpoints printed for each violation")
arguments = parser.parse_args()

# Read the design description
with open(arguments.design) as handle:
    design = json.load(handle)
top = design["top"]
clocks = [clock["port"] for clock in design["clocks"]]
resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets") or []]
original = os.path.dirname(os.path.dirname(design["files"][0]))
copy = arguments.copy.rstrip("/")


def moved(path):
    if not path.startswith(original + "/"):
        fail(f"{path} of {arguments.design} is not under {original}")
    return copy + path[len(original):]


files = []
for pattern in design["files"]:
    matches = sorted(glob.glob(moved(pattern)))
    if not matches:
        fail(f"no file matches {moved(pattern)}")
    files += matches
includes = [moved(path) for path in design.get("inc") or []]
say(f"{top} from {len(files)} files under {copy}, clocks {' '.join(clocks)}, resets {' '.join(resets)}")

# Group the clocks
group_of = {clock: clock for clock in clocks}
for related in arguments.synchronous:
    members = related.split(",")
    for name in members:
        if name not in group_of:
            fail(f"synchronous clock {name} is not a clock of {arguments.design}")
        group_of[name] = members[0]

# Elaborate the RTL with each mode port held
modes = {}
for setting in arguments.mode:
    port, value = setting.split("=")
    modes[port] = value
os.makedirs(arguments.work, exist_ok=True)
netlist_path = os.path.join(arguments.work, "netlist.json")
log_path = os.path.join(arguments.work, "yosys.log")
script_path = os.path.join(arguments.work, "elaborate.ys")
lines = [f"read_liberty -lib {path}" for path in arguments.liberty]
lines.append("read_slang --top " + top + "".join(f" -I {path}" for path in includes) + " " + " ".join(files))
lines += [f"hierarchy -top {top}", "proc", "chformal -remove", "flatten", "memory -nomap", "memory_map", "opt_dff"]
for port, value in modes.items():
    lines += [f"delete -port {top}/w:{port}", f"connect -set {port} 1'b{value}"]
lines += ["opt_expr -mux_undef", "opt_clean", f"write_json {netlist_path}"]
with open(script_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
say(f"elaborating with Yosys (read_slang, proc, flatten, memories as flops; {' '.join(arguments.mode)})")
result = subprocess.run(["yosys", "-q", "-l", log_path, script_path], stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
if result.returncode != 0:
    with open(log_path) as handle:
        print("".join(handle.readlines()[-20:]))
    fail(f"Yosys stopped with exit code {result.returncode} (log {log_path})")

# Read the netlist
with open(netlist_path) as handle:
    netlist = json.load(handle)
if top not in netlist["modules"]:
    fail(f"no module {top} in {netlist_path}")
module = netlist["modules"][top]
cells = module["cells"]
for name, cell in cells.items():
    kind = cell["type"]
    if kind in UNREAD:
        fail(f"{name} is a {kind}, which this check does not read")
    if not kind.startswith("$") and kind in netlist["modules"] and "blackbox" not in netlist["modules"][kind]["attributes"]:
        fail(f"{name} is an unflattened {kind}")
say(f"read {len(cells)} cells, {sum(1 for cell in cells.values() if cell['type'] in FLOPS)} flop cells")

# Name each bit after its register or port
register_bits = set(bit for cell in cells.values() if cell["type"] in FLOPS for bit in cell["connections"]["Q"])
names = {}


def name_rank(item):
    name, net = item
    register_like = name.split(".")[-1].endswith("_q")
    return (net["hide_name"], not register_like, name not in module["ports"], -name.count("."), len(name))


for name, net in sorted(module["netnames"].items(), key=name_rank):
    offset = net.get("offset", 0)
    upto = net.get("upto", 0)
    width = len(net["bits"])
    for index, bit in enumerate(net["bits"]):
        if not isinstance(bit, int) or bit in names:
            continue
        if bit not in register_bits and name not in module["ports"] and any(bit in port["bits"] for port in module["ports"].values()):
            continue
        position = offset + (width - 1 - index if upto else index)
        names[bit] = name if width == 1 else f"{name}[{position}]"


def bit_name(bit):
    return names.get(bit, f"net {bit}")


# Index drivers and loads
port_bits = {}
for name, port in module["ports"].items():
    for bit in port["bits"]:
        port_bits[bit] = (name, port["direction"])
driver = {}
loads = defaultdict(list)
for name, cell in cells.items():
    directions = cell.get("port_directions")
    if directions is None:
        fail(f"{name} ({cell['type']}) has no port directions")
    for pin, bits in cell["connections"].items():
        for index, bit in enumerate(bits):
            if not isinstance(bit, int):
                continue
            if directions[pin] == "output":
                driver[bit] = (name, pin, index)
            else:
                loads[bit].append((name, pin, index))


# Map a combinational cell's inputs to its outputs
def width_of(cell, pin):
    return len(cell["connections"].get(pin, []))


def cell_outputs(name, pin, index):
    """Output bits of a combinational cell that an input bit reaches."""
    cell = cells[name]
    kind = cell["type"]
    output = cell["connections"]["Y"] if "Y" in cell["connections"] else None
    if output is None:
        return [bit for out, bits in cell["connections"].items()
                if cell["port_directions"][out] == "output" for bit in bits]
    if kind in BITWISE and all(width_of(cell, other) == len(output) for other in ("A", "B") if other in cell["connections"]):
        return [output[index]]
    if kind in ("$mux", "$pmux", "$bmux") and pin in ("A", "B"):
        return [output[index % len(output)]]
    return list(output)


# Find each flop's clock
def trace_clock(bit, depth=0):
    """Return (clock port, inverted) for a clock bit, through inverters, buffers and clock gates."""
    if depth > 20 or not isinstance(bit, int):
        return None
    if bit in port_bits:
        port = port_bits[bit][0]
        return (port, False) if port in clocks else None
    if bit not in driver:
        return None
    name, pin, index = driver[bit]
    cell = cells[name]
    if cell["type"] in WIRES:
        return trace_clock(cell["connections"]["A"][index], depth + 1)
    if cell["type"] == "$not":
        found = trace_clock(cell["connections"]["A"][index], depth + 1)
        return (found[0], not found[1]) if found else None
    if not cell["type"].startswith("$"):
        found = set()
        for other, bits in cell["connections"].items():
            if cell["port_directions"][other] == "input" and len(bits) == 1:
                clock = trace_clock(bits[0], depth + 1)
                if clock:
                    found.add(clock)
        return found.pop() if len(found) == 1 else None
    return None


# Collect the samplers: flop bits, clock gates and macros
samplers = {}
for name, cell in cells.items():
    kind = cell["type"]
    connections = cell["connections"]
    if kind in FLOPS:
        clock = trace_clock(connections["CLK"][0])
        if clock is None:
            fail(f"no clock port found for flop {name}")
        inverted = clock[1] != (cell["parameters"]["CLK_POLARITY"][-1] == "0")
        controls = set(bit for pin in ASYNC_PINS if pin in connections for bit in connections[pin] if isinstance(bit, int))
        for index, bit in enumerate(connections["Q"]):
            samplers[(name, index)] = {"kind": "flop", "clock": clock[0], "edge": (connections["CLK"][0], inverted),
                                       "controls": controls, "q": bit, "name": bit_name(bit)}
    elif not kind.startswith("$"):
        clock_pins = []
        for pin, bits in connections.items():
            if cell["port_directions"][pin] == "input" and len(bits) == 1 and trace_clock(bits[0]):
                clock_pins.append(pin)
        if len(clock_pins) != 1:
            fail(f"{name} ({kind}) has {len(clock_pins)} clocked inputs, expected one")
        clock = trace_clock(connections[clock_pins[0]][0])
        samplers[(name, None)] = {"kind": kind, "clock": clock[0], "edge": None, "controls": set(),
                                  "clock_pin": clock_pins[0], "q": None, "name": f"{name} ({kind})"}
flop_of_q = {sampler["q"]: key for key, sampler in samplers.items() if sampler["q"] is not None}
say(f"{sum(1 for s in samplers.values() if s['kind'] == 'flop')} flop bits and "
    f"{sum(1 for s in samplers.values() if s['kind'] != 'flop')} cells and macros, clocked by "
    + ", ".join(f"{clock} {sum(1 for s in samplers.values() if s['clock'] == clock)}" for clock in clocks))


# List the inputs that each sampler takes at its edge
def sampled_pins(key):
    """Input bits that a sampler takes as data at its clock edge."""
    name, index = key
    cell = cells[name]
    connections = cell["connections"]
    if index is None:
        clock_pin = samplers[key]["clock_pin"]
        return [(bit, pin) for pin, bits in connections.items()
                if cell["port_directions"][pin] == "input" and pin != clock_pin for bit in bits]
    found = []
    for pin in DATA_PINS:
        bits = connections.get(pin, [])
        if len(bits) == len(connections["Q"]):
            found.append((bits[index], pin))
        elif bits:
            found += [(bit, pin) for bit in bits]
    return found


# Walk the combinational fan-in of a bit
def fan_in(bit, seen=None):
    """Flop outputs, sampler outputs and ports in the combinational fan-in of a bit."""
    seen = set() if seen is None else seen
    found = set()
    queue = deque([bit])
    while queue:
        bit = queue.popleft()
        if not isinstance(bit, int) or bit in seen:
            continue
        seen.add(bit)
        if bit in port_bits or bit in flop_of_q:
            found.add(bit)
            continue
        if bit not in driver:
            continue
        name, pin, index = driver[bit]
        cell = cells[name]
        if not cell["type"].startswith("$"):
            found.add(bit)
            continue
        for other, bits in cell["connections"].items():
            if cell["port_directions"][other] == "input":
                queue.extend(bits)
    return found


# Find each asynchronous control's domain
domain_cache = {}


def control_domain(bit):
    """Clocks of the flops that drive an asynchronous control, or the pins when no flop does."""
    if bit not in domain_cache:
        starts = fan_in(bit)
        domain = set(samplers[flop_of_q[start]]["clock"] for start in starts if start in flop_of_q)
        if not domain:
            domain = set("pin " + port_bits[start][0] for start in starts if start in port_bits)
        domain_cache[bit] = frozenset(domain)
    return domain_cache[bit]


# Collect the candidate asynchronous sources
reset_bits = {}
for reset in resets:
    if reset not in module["ports"]:
        fail(f"reset port {reset} is not a port of {top}")
    for bit in module["ports"][reset]["bits"]:
        reset_bits[bit] = reset
for port in modes:
    if port in module["ports"]:
        fail(f"mode port {port} is still a port after it was held")
control_bits = set(bit for sampler in samplers.values() for bit in sampler["controls"])
for bit in control_bits:
    for start in fan_in(bit):
        if start in port_bits and port_bits[start][0] not in resets:
            fail(f"port {port_bits[start][0]} drives an asynchronous control but is neither a reset nor a held mode port")
say(f"{len(control_bits)} asynchronous clear and set nets: "
    + ", ".join(f"{bit_name(bit)} ({' '.join(sorted(control_domain(bit)))})" for bit in sorted(control_bits, key=bit_name)))

# Find the flops that an asynchronous clear or set changes between edges
cleared = {}
for key, sampler in samplers.items():
    if sampler["controls"]:
        cleared[sampler["q"]] = key

# Find the consumers of each clock group
consumers = defaultdict(set)
for group in set(group_of.values()):
    seen = set()
    for key, sampler in samplers.items():
        if group_of[sampler["clock"]] != group:
            continue
        for bit, pin in sampled_pins(key):
            for start in fan_in(bit, seen):
                consumers[start].add(group)
crossing = set(bit for bit, groups in consumers.items()
               if bit in flop_of_q and any(group != group_of[samplers[flop_of_q[bit]]["clock"]] for group in groups))
say(f"{len(reset_bits)} reset pin bits, {len(cleared)} flop bits with an asynchronous clear or set, "
    f"{len(crossing)} flop bits read by an asynchronous clock group")


# Judge whether a source is asynchronous to a sampler
# A register that its own domain's reset clears at once counts only where it leaves that domain,
# since the whole domain is then in reset, and never at a register that the same net clears.
def source_kind(source, key):
    """Why a source changes asynchronously to a sampler's clock, or None."""
    sampler = samplers[key]
    if source in reset_bits:
        return f"reset pin {reset_bits[source]}"
    if source in flop_of_q:
        origin = samplers[flop_of_q[source]]
        if group_of[origin["clock"]] != group_of[sampler["clock"]]:
            return f"{origin['clock']} register read on {sampler['clock']}, which is asynchronous to it"
        if source in cleared:
            controls = origin["controls"]
            if controls <= sampler["controls"]:
                return None
            domain = frozenset().union(*(control_domain(bit) for bit in controls))
            if domain == {origin["clock"]} and domain == {sampler["clock"]}:
                return None
            reset_names = ", ".join(sorted(set(bit_name(bit) for bit in controls)))
            if all(part.startswith("pin ") for part in domain):
                return f"{origin['clock']} register that the {reset_names} pin clears at once"
            return f"{origin['clock']} register that {reset_names}, a reset of {' and '.join(sorted(domain))}, clears at once"
    return None


# Walk forward from each source to the samplers that take it as data
sources = set(reset_bits) | set(cleared) | crossing
reached = defaultdict(lambda: defaultdict(set))
pin_users = defaultdict(list)
for key in samplers:
    for bit, pin in sampled_pins(key):
        pin_users[bit].append((key, pin))
for source in sources:
    seen = set()
    queue = deque([source])
    while queue:
        bit = queue.popleft()
        if bit in seen:
            continue
        seen.add(bit)
        for key, pin in pin_users.get(bit, []):
            reached[key][source].add(pin)
        for name, pin, index in loads.get(bit, []):
            if cells[name]["type"].startswith("$") and cells[name]["type"] not in FLOPS:
                queue.extend(cell_outputs(name, pin, index))
# Keep the samples that are asynchronous to their sampler
findings = {}
for key, found in reached.items():
    kinds = {}
    for source, pins in found.items():
        kind = source_kind(source, key)
        if kind:
            role = PIN_ROLES.get(frozenset(pins), "data") if samplers[key]["kind"] == "flop" else "pin " + ", ".join(sorted(pins))
            kinds[source] = f"{kind}, taken as {role}"
    if kinds:
        findings[key] = kinds
say(f"{len(sources)} candidate sources reach {len(reached)} samplers, "
    f"{len(findings)} of which sample an asynchronous signal")


# Follow a bit through plain wires
def direct_loads(bit):
    found = []
    for name, pin, index in loads.get(bit, []):
        if cells[name]["type"] in WIRES:
            found += direct_loads(cells[name]["connections"]["Y"][index])
        else:
            found.append((name, pin, index))
    if bit in port_bits:
        found.append((port_bits[bit][0], "port", None))
    return found


# Group bits of one register
def register(name):
    return re.sub(r"\[\d+\]$", "", name)


# Find the endpoints that a flop's output reaches
def endpoints(bit):
    """Registers, cells and output ports that a bit reaches through logic, each with its clock."""
    seen = set()
    found = {}
    queue = deque([bit])
    while queue:
        bit = queue.popleft()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in port_bits and port_bits[bit][1] == "output":
            found[f"port {port_bits[bit][0]}"] = "port"
        for name, pin, index in loads.get(bit, []):
            cell = cells[name]
            if cell["type"] in FLOPS:
                target = samplers[(name, index if len(cell["connections"][pin]) > 1 else 0)]
                found[f"{register(target['name'])} ({target['clock']})"] = target["clock"]
            elif not cell["type"].startswith("$"):
                found[f"{name} ({cell['type']})"] = samplers[(name, None)]["clock"]
            else:
                queue.extend(cell_outputs(name, pin, index))
    return found


# Require a synchronizer's first stage at each asynchronous sample
# The second stage must take nothing asynchronous itself, so that a pipeline of registers that
# each sample the same reset does not pass as a synchronizer.
violations = {}
first_stages = {}
for key, kinds in findings.items():
    sampler = samplers[key]
    if sampler["kind"] != "flop":
        violations[key] = (kinds, {f"{sampler['kind']} input, which no synchronizer follows": sampler["clock"]})
        continue
    direct = direct_loads(sampler["q"])
    target = None
    if len(direct) == 1 and direct[0][1] == "D":
        target = samplers.get((direct[0][0], direct[0][2]))
    if target and target["kind"] == "flop" and target["edge"] == sampler["edge"] and (direct[0][0], direct[0][2]) not in findings:
        first_stages[key] = (kinds, target["name"])
    else:
        violations[key] = (kinds, endpoints(sampler["q"]))

# Read the allow list
allowed = []
with open(arguments.allow) as handle:
    for number, line in enumerate(handle, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split(None, 3)
        if len(fields) < 4:
            fail(f"{arguments.allow}:{number}: expected a flop pattern, a source pattern, the endpoint clocks and a reason")
        allowed.append({"flop": fields[0], "source": fields[1], "clocks": set(fields[2].split(",")),
                        "reason": fields[3], "line": number, "used": 0})
say(f"{len(allowed)} allow-list entries in {arguments.allow}")


def allowed_by(key, source, found_loads):
    """The first entry that names the flop and the source and covers every endpoint's clock."""
    for entry in allowed:
        if not fnmatch.fnmatchcase(samplers[key]["name"], entry["flop"]):
            continue
        if not fnmatch.fnmatchcase(bit_name(source), entry["source"]):
            continue
        if "*" in entry["clocks"] or set(found_loads.values()) <= entry["clocks"]:
            return entry
    return None


# Write bit names as ranges
def bits_text(bit_names):
    groups = defaultdict(list)
    for name in bit_names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match:
            groups[match.group(1)].append(int(match.group(2)))
        else:
            groups[name].append(None)
    parts = []
    for name, indices in sorted(groups.items()):
        numbers = sorted(index for index in indices if index is not None)
        if not numbers:
            parts.append(name)
        elif len(numbers) == 1:
            parts.append(f"{name}[{numbers[0]}]")
        else:
            parts.append(f"{name}[{numbers[-1]}:{numbers[0]}]")
    return ", ".join(parts)


# Print the synchronizers' first stages
stages = defaultdict(list)
for key, (kinds, target) in first_stages.items():
    stages[(register(samplers[key]["name"]), register(target), samplers[key]["clock"])].append(samplers[key]["name"])
for (name, target, clock), members in sorted(stages.items()):
    print(f"first stage  {bits_text(members)} ({clock}) -> {target}")

# Group the violating bits by register
groups = defaultdict(lambda: {"bits": [], "sources": {}, "loads": {}, "entries": set()})
for key, (kinds, found_loads) in violations.items():
    open_kinds = {}
    entries = set()
    for source, kind in kinds.items():
        entry = allowed_by(key, source, found_loads)
        if entry:
            entry["used"] += 1
            entries.add(entry["line"])
        else:
            open_kinds[source] = kind
    sampler = samplers[key]
    group = groups[(register(sampler["name"]), sampler["clock"], not open_kinds)]
    group["bits"].append(sampler["name"])
    for source, kind in (open_kinds or kinds).items():
        group["sources"].setdefault(kind, set()).add(bit_name(source))
    group["loads"].update(found_loads)
    group["entries"] |= entries

# Print the allowed samples, then the violations
failures = 0
for (name, clock, is_allowed), group in sorted(groups.items(), key=lambda item: (not item[0][2], item[0][0])):
    if is_allowed:
        lines = ", ".join(str(line) for line in sorted(group["entries"]))
        print(f"allowed   {bits_text(group['bits'])} ({clock}, {len(group['bits'])} bits, entry at line {lines})")
    else:
        failures += 1
        print(f"VIOLATION {bits_text(group['bits'])} ({clock}, {len(group['bits'])} bits)")
    for kind, members in sorted(group["sources"].items()):
        print(f"    samples {bits_text(members)}: {kind}")
    shown = sorted(group["loads"])
    more = f" and {len(shown) - arguments.shown} more" if len(shown) > arguments.shown else ""
    clocks_seen = ", ".join(sorted(set(group["loads"].values())))
    if not is_allowed:
        print(f"    loads {len(shown)} ({clocks_seen}): {', '.join(shown[:arguments.shown])}{more}")

# Require every allow-list entry to match
unused = 0
for entry in allowed:
    if entry["used"] == 0:
        print(f"UNUSED allow-list entry at {arguments.allow}:{entry['line']}: {entry['flop']} {entry['source']}")
        unused += 1

say(f"{len(first_stages)} synchronizer first stages, {sum(1 for key in groups if key[2])} allowed registers, "
    f"{failures} violating registers ({sum(len(g['bits']) for k, g in groups.items() if not k[2])} bits), "
    f"{unused} unused allow-list entries")
if failures or unused:
    print(f"ASYNC SAMPLES FAIL: {failures} violating registers and {unused} unused allow-list entries in {top} at {copy}")
    sys.exit(1)
print(f"ASYNC SAMPLES PASS: {top} at {copy}")

# Scan chain trace on a netlist
import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|[.(){},\[\]:=;]")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
TOKEN_NAME = re.compile(r"\\\S+|[A-Za-z_]")


def tokens(text):
    return TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S))


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def parse_ref(items, index):
    """Read one net expression; return (list of bit names, MSB first) and the next index."""
    token = items[index]
    if token == "{":
        bits = []
        index += 1
        while items[index] != "}":
            part, index = parse_ref(items, index)
            bits += part
            if items[index] == ",":
                index += 1
        return bits, index + 1
    if "'" in token:
        width, value = token.split("'")
        base = {"b": 2, "d": 10, "h": 16}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base) if not re.search("[xXzZ]", value) else 0
        return ["const%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))], index + 1
    name = name_of(token)
    index += 1
    if index < len(items) and items[index] == "[":
        high = int(items[index + 1])
        if items[index + 2] == ":":
            low = int(items[index + 3])
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], index + 5
        return ["%s[%d]" % (name, high)], index + 3
    return [name], index


def parse_modules(path, ports_only=False):
    """Return {module: {"ports": {pin: (direction, width)}, "instances": [...], "assigns": [...]}}."""
    with open(path) as handle:
        items = tokens(handle.read())
    modules = {}
    index = 0
    while index < len(items):
        if items[index] != "module":
            index += 1
            continue
        module = {"ports": {}, "instances": [], "assigns": []}
        modules[name_of(items[index + 1])] = module
        index += 2
        while items[index] != ";":
            index += 1
        index += 1
        while items[index] != "endmodule":
            word = items[index]
            if word in ("input", "output", "inout"):
                index += 1
                width = 1
                if items[index] in ("wire", "reg"):
                    index += 1
                if items[index] == "[":
                    width = abs(int(items[index + 1]) - int(items[index + 3])) + 1
                    index += 5
                while items[index] != ";":
                    if items[index] != ",":
                        module["ports"][name_of(items[index])] = (word, width)
                    index += 1
                index += 1
            elif ports_only:
                index += 1
            elif word == "assign":
                left, index = parse_ref(items, index + 1)
                right, index = parse_ref(items, index + 1)
                if items[index] != ";":
                    raise ValueError("unparsed assign in %s near %s" % (path, " ".join(items[index - 4:index + 4])))
                module["assigns"] += list(zip(left, right))
                index += 1
            elif not (TOKEN_NAME.match(word) and TOKEN_NAME.match(items[index + 1]) and items[index + 2] == "("):
                while items[index] != ";":
                    index += 1
                index += 1
            else:
                master = name_of(word)
                instance = name_of(items[index + 1])
                index += 3
                pins = {}
                while items[index] != ")":
                    if items[index] == ".":
                        pin = items[index + 1]
                        index += 3
                        bits = []
                        if items[index] != ")":
                            bits, index = parse_ref(items, index)
                        pins[pin] = bits
                        index += 1
                    else:
                        index += 1
                module["instances"].append((master, instance, pins))
                index += 2
        index += 1
    return modules


def chain_ranges(text):
    """Read '0-7=clk,35=aclk' into {chain: clock}."""
    clocks = {}
    for part in text.split(","):
        chains, clock = part.split("=")
        low, _, high = chains.partition("-")
        for chain in range(int(low), int(high or low) + 1):
            clocks[chain] = clock
    return clocks


def read_stitch(path):
    """Read the flow's stitch report: {chain: (length, first, last)}."""
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] != "chain":
                raise ValueError("unparsed line in %s: %s" % (path, line.strip()))
            values = dict(zip(fields[2::2], fields[3::2]))
            chains[int(fields[1])] = (int(values["length"]), values["first"].replace("\\", ""),
                                      values["last"].replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--stitch", help="the flow's stitch report, whose lengths and ends each chain must match")
    parser.add_argument("--traced", action="store_true",
                        help="take each chain's length and ends from the trace itself, as after an ECO that grew chains")
    parser.add_argument("--expect-length", action="append", default=[], metavar="CHAIN=LENGTH",
                        help="a length that the chain must have, in place of the stitched or traced one")
    parser.add_argument("--block", action="append", default=[], help="MODULE=CHAINS_JSON=NETLIST of a hardened block")
    parser.add_argument("--unscanned-clock", default="", help="the one clock whose flops stay off the chains")
    parser.add_argument("--strip-chains", type=int, default=0, help="chains below this run through u_strip<chain / 8>")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    if bool(options.stitch) == options.traced:
        parser.error("give either --stitch or --traced")
    overrides = {}
    for item in options.expect_length:
        chain, _, length = item.partition("=")
        overrides[int(chain)] = int(length)

    failures = []
    report = []

    def fail(message):
        failures.append(message)
        report.append("FAIL " + message)
        print("scan_chains: FAIL " + message)

    # Read the pin directions of every cell and block
    directions = {}
    for path in options.models:
        for module_name, module in parse_modules(path, ports_only=True).items():
            directions[module_name] = {pin: info[0] for pin, info in module["ports"].items()}
    blocks = {}
    for entry in options.block:
        module_name, chains_path, block_netlist = entry.split("=")
        with open(chains_path) as handle:
            blocks[module_name] = json.load(handle)
        block_ports = parse_modules(block_netlist, ports_only=True)[module_name]["ports"]
        directions[module_name] = {pin: info[0] for pin, info in block_ports.items()}

    print("scan_chains: reading %s" % options.netlist)
    modules = parse_modules(options.netlist)
    if options.top not in modules:
        print("scan_chains: FAIL no module %s in %s" % (options.top, options.netlist))
        return 1
    top = modules[options.top]
    print("scan_chains: %d instances in %s" % (len(top["instances"]), options.top))

    # Map every net to its driver and every instance to its pins
    drivers = {}
    pins_of = {}
    masters = {}
    for port, (direction, width) in top["ports"].items():
        if direction == "input":
            for bit in range(width):
                drivers[port if width == 1 else "%s[%d]" % (port, bit)] = ("port", port, bit)
    missing = set()
    for master, instance, pins in top["instances"]:
        if master not in directions:
            missing.add(master)
            continue
        masters[instance] = master
        pins_of[instance] = pins
        for pin, bits in pins.items():
            if directions[master].get(pin) != "output":
                continue
            for position, net in enumerate(bits):
                drivers[net] = ("cell", instance, pin, len(bits) - 1 - position)
    for left, right in top["assigns"]:
        drivers[left] = ("assign", right)
    if missing:
        fail("no model for %s" % ", ".join(sorted(missing)))

    # Count the flops, scanned or not
    scan_flops = {instance for instance, master in masters.items() if "SCD" in directions[master]}
    plain_flops = {instance for instance, master in masters.items()
                   if "SCD" not in directions[master] and "CLK" in directions[master] and not CLOCK_GATE.match(master)}
    print("scan_chains: %d scan flops, %d plain flops" % (len(scan_flops), len(plain_flops)))

    def net_of(instance, pin, bit=0):
        bits = pins_of[instance].get(pin, [])
        return bits[len(bits) - 1 - bit] if bits else None

    # Trace a flop's clock back to a port through buffers and clock gates
    clock_cache = {}

    def clock_root(net):
        path = []
        inverted = 0
        while True:
            if net in clock_cache:
                root, more = clock_cache[net]
                result = (root, inverted ^ more)
                break
            path.append((net, inverted))
            driver = drivers.get(net)
            if driver is None:
                result = ("undriven %s" % net, inverted)
                break
            if driver[0] == "port":
                result = (driver[1], inverted)
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance = driver[1]
            master = masters[instance]
            if BUFFER.match(master):
                net = net_of(instance, "A")
            elif INVERTER.match(master):
                net = net_of(instance, "A")
                inverted ^= 1
            elif CLOCK_GATE.match(master):
                net = net_of(instance, "CLK")
            else:
                result = ("%s %s" % (master, instance), inverted)
                break
            if net is None:
                result = ("open input of %s" % instance, inverted)
                break
        for step, step_inverted in path:
            clock_cache[step] = (result[0], result[1] ^ step_inverted)
        return result

    # Trace each chain back from its scan output
    expected_clocks = chain_ranges(options.clocks)
    stitch = read_stitch(options.stitch) if options.stitch else {}
    seen = {}
    results = []
    expected_lengths = []
    for chain in range(options.chains):
        members = []
        segments = []
        inversions = 0
        net = "scan_out[%d]" % chain
        error = None
        steps = 0
        while error is None:
            steps += 1
            if steps > 10 * (len(scan_flops) + 100):
                error = "loop at net %s" % net
                break
            driver = drivers.get(net)
            if driver is None:
                error = "net %s has no driver" % net
            elif driver[0] == "port":
                if (driver[1], driver[2]) != ("scan_in", chain):
                    error = "starts at input %s[%d]" % (driver[1], driver[2])
                break
            elif driver[0] == "assign":
                net = driver[1]
                if net.startswith("const"):
                    error = "tied to %s" % net[5:]
            else:
                instance, pin, bit = driver[1], driver[2], driver[3]
                master = masters[instance]
                if instance in scan_flops and pin in ("Q", "Q_N"):
                    if instance in seen:
                        error = "flop %s is already on chain %d" % (instance, seen[instance])
                        break
                    seen[instance] = chain
                    members.append(instance)
                    inversions += pin == "Q_N"
                    net = net_of(instance, "SCD")
                    if net is None:
                        error = "scan input of %s is open" % instance
                elif BUFFER.match(master) or INVERTER.match(master):
                    inversions += bool(INVERTER.match(master))
                    net = net_of(instance, "A")
                    if net is None:
                        error = "input of %s is open" % instance
                elif master in blocks and pin == "scan_out":
                    block_chain = blocks[master]["chains"][bit]
                    segments.append("%s chain %d (%d flops)" % (instance, bit, block_chain["length"]))
                    members.append((instance, bit, block_chain["length"]))
                    if not block_chain["ok"]:
                        error = "%s chain %d is broken" % (instance, bit)
                    net = net_of(instance, "scan_in", bit)
                    if net is None:
                        error = "scan input %d of %s is open" % (bit, instance)
                else:
                    error = "passes through %s %s pin %s" % (master, instance, pin)
        members.reverse()
        flops = [member for member in members if isinstance(member, str)]
        length = sum(member[2] if isinstance(member, tuple) else 1 for member in members)

        # Judge the chain against the stitch and its clock
        verdict = error is None
        notes = []
        if error:
            notes.append(error)
        expected = stitch.get(chain)
        if chain < options.strip_chains:
            block = list(blocks.values())[0]["chains"][chain % 8]
            want_segment = ("u_strip%d" % (chain // 8), chain % 8)
            found = [member[:2] for member in members if isinstance(member, tuple)]
            expected = (block["stitched"] or 0, None, None)
            if found != [want_segment] or flops:
                verdict = False
                notes.append("expected only %s chain %d" % want_segment)
        elif options.traced:
            expected = (length, flops[0] if flops else None, flops[-1] if flops else None)
        source = "stitched"
        if chain in overrides:
            expected = (overrides[chain], expected[1], expected[2]) if expected else (overrides[chain], None, None)
            source = "expected"
        if expected is None:
            verdict = False
            notes.append("not in the stitch report")
        else:
            if length != expected[0]:
                verdict = False
                notes.append("traced %d flops, %s %d" % (length, source, expected[0]))
            if expected[1] and flops and (flops[0] != expected[1] or flops[-1] != expected[2]):
                verdict = False
                notes.append("ends %s .. %s, stitched %s .. %s" % (flops[0], flops[-1], expected[1], expected[2]))
        roots = {}
        for flop in flops:
            root = clock_root(net_of(flop, "CLK"))
            roots[root] = roots.get(root, 0) + 1
        clock_text = ", ".join("%s%s on %d" % ("inverted " if root[1] else "", root[0], count) for root, count in sorted(roots.items()))
        want = expected_clocks.get(chain)
        if flops and set(roots) != {(want, 0)}:
            verdict = False
            notes.append("clocks %s, expected %s only" % (clock_text, want))
        if inversions % 2:
            verdict = False
            notes.append("inverts the data")
        line = "chain %2d %s length %4d inversions %d first %s last %s clock %s%s%s" % (
            chain, "pass" if verdict else "FAIL", length, inversions,
            flops[0] if flops else "-", flops[-1] if flops else "-", clock_text or "-",
            " through " + "; ".join(segments) if segments else "",
            " (" + "; ".join(notes) + ")" if notes else "")
        print("scan_chains: " + line)
        report.append(line)
        if not verdict:
            failures.append("chain %d" % chain)
        results.append({"chain": chain, "ok": verdict, "length": length,
                        "stitched": expected[0] if expected else None, "flops": flops})
        expected_lengths.append(expected[0] if expected else 0)

    # Every scan flop on exactly one chain
    off_chain = sorted(scan_flops - set(seen))
    on_chains = len(seen)
    line = "%d of %d scan flops on chains, %d plain flops" % (on_chains, len(scan_flops), len(plain_flops))
    if off_chain:
        fail("%s; off chain: %s" % (line, " ".join(off_chain[:10])))
    else:
        report.append(line)
        print("scan_chains: " + line)
    # Flops off the chains only on the clock that stays unscanned
    stray = 0
    for flop in sorted(plain_flops):
        root = clock_root(net_of(flop, "CLK"))
        allowed = root[0] == options.unscanned_clock
        stray += not allowed
        report.append("plain flop %s clock %s%s%s" % (flop, "inverted " if root[1] else "", root[0], "" if allowed else " (FAIL: not scanned)"))
    if stray:
        fail("%d plain flops on clocks other than %s" % (stray, options.unscanned_clock or "none"))
    elif plain_flops:
        line = "all %d plain flops on %s" % (len(plain_flops), options.unscanned_clock)
        report.append(line)
        print("scan_chains: " + line)

    # Name the bench's lengths unless the stitch report gave them all
    if options.traced or overrides:
        line = "lengths expected from the %s%s: %s" % (
            "trace" if options.traced else "stitch report",
            "".join(", chain %d given as %d" % item for item in sorted(overrides.items())),
            " ".join("%d=%d" % (chain, length) for chain, length in enumerate(expected_lengths)))
        report.append(line)
        print("scan_chains: " + line)

    # Write the report, the chain table and the bench's expected lengths
    with open(options.out + "/chains.txt", "w") as handle:
        handle.write("\n".join(report) + "\n")
        handle.write("TRACE %s\n" % ("FAIL: " + ", ".join(failures) if failures else "PASS"))
    with open(options.out + "/chains.json", "w") as handle:
        json.dump({"chains": results}, handle)
    with open(options.out + "/chains.svh", "w") as handle:
        handle.write("// %s chain lengths, written by scripts/scan_chains.py\n" % ("Traced" if options.traced else "Stitched"))
        handle.write("localparam int CHAINS = %d;\n" % options.chains)
        handle.write("localparam logic [16 * CHAINS - 1:0] CHAIN_LENGTHS = {%s};\n"
                     % ", ".join("16'd%d" % length for length in reversed(expected_lengths)))
        handle.write("localparam int LONGEST_CHAIN = %d;\n" % max(expected_lengths))
    print("scan_chains: TRACE %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

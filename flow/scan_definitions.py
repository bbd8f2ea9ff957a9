import argparse
import json
import re
import sys
from collections import defaultdict

MODES = {
    "dbf_engine": ["func", "shift", "capture", "bist"],
    "dbf_cluster": ["func", "shift", "capture", "bist", "jtag"],
}
MODE_PORTS = ["test_mode", "scan_en", "trst_n", "bist_active"]

# Cell kinds by master, with the pins that carry the chain.
FLOP = re.compile(r"SDF[HL]x\d+_")
LATCH = re.compile(r"D[HL]Lx\d+_")
GATE = re.compile(r"AND2x\d+_")
BUFFER = re.compile(r"(BUF|HB\d)x\w*_")
INVERTER = re.compile(r"(CKINVDC|INV)x\w*_")
CLOCK_GATE = re.compile(r"ICGx\w*_")


class Unreadable(Exception):
    pass


class Mismatch(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bdh][0-9a-fA-FxXzZ_]+|\d+|[().,;{}\[\]:=]")


class Netlist:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable("netlist %s: %s" % (path, error))
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.path = path
        self.module = None
        self.ports = {}
        self.masters = {}
        self.pins = {}
        self.alias = {}
        statements = [statement.strip() for statement in text.split(";")]
        for statement in statements:
            if not statement:
                continue
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head == "module":
                if self.module is not None:
                    raise Unreadable("netlist %s holds more than one module" % path)
                self.module = tokens[1]
            elif head in ("input", "output", "inout"):
                self.declare(head, tokens[1:])
            elif head in ("wire", "endmodule", "supply0", "supply1", "tri"):
                continue
            elif head == "assign":
                self.assign(tokens[1:])
            elif head.startswith("endmodule"):
                continue
            else:
                self.instance(tokens)
        if self.module is None or not self.masters:
            raise Unreadable("netlist %s has no module with instances" % path)
        self.loads = defaultdict(list)
        self.drivers = {}
        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                self.loads[self.net(net)].append((instance, pin))

    def declare(self, direction, tokens):
        width = None
        if tokens and tokens[0] == "[":
            high, low = int(tokens[1]), int(tokens[3])
            width = (high, low)
            tokens = tokens[5:]
        for token in tokens:
            if token == ",":
                continue
            name = token.lstrip("\\")
            if width is None:
                self.ports[name] = direction
            else:
                step = -1 if width[0] >= width[1] else 1
                for bit in range(width[0], width[1] + step, step):
                    self.ports["%s[%d]" % (name, bit)] = direction

    def assign(self, tokens):
        if len(tokens) != 3 or tokens[1] != "=":
            raise Unreadable("netlist %s: unparsed assign %s" % (self.path, " ".join(tokens)))
        left, right = tokens[0].lstrip("\\"), tokens[2].lstrip("\\")
        self.alias[self.net(left)] = self.net(right)

    def net(self, name):
        seen = 0
        while name in self.alias and seen < 100:
            name = self.alias[name]
            seen += 1
        return name

    def instance(self, tokens):
        master = tokens[0]
        name = tokens[1].lstrip("\\")
        if tokens[2] != "(" or tokens[-1] != ")":
            raise Unreadable("netlist %s: unparsed statement at %s %s" % (self.path, master, name))
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise Unreadable("netlist %s: unparsed pin of %s" % (self.path, name))
            pin = tokens[position + 1].lstrip("\\")
            position += 3
            value = []
            depth = 1
            while depth:
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                value.append(token)
                position += 1
            position += 1
            nets = [token.lstrip("\\") for token in value if token not in ("{", "}", ",")]
            if len(nets) == 1:
                pins[pin] = nets[0]
            elif nets:
                # A bus pin joined to a concatenation, most significant first.
                for bit, net in enumerate(reversed(nets)):
                    pins["%s[%d]" % (pin, bit)] = net
        self.masters[name] = master
        self.pins[name] = pins

    def output_net(self, instance, names):
        for pin in names:
            net = self.pins[instance].get(pin)
            if net is not None:
                return self.net(net)
        return None


# Nets that carry a port's value through buffers and inverter pairs, such as
# the scan enable tree.
def buffered_nets(netlist, port):
    start = (netlist.net(port), 0)
    reached = {start}
    pending = [start]
    while pending:
        net, inverted = pending.pop()
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.masters[instance]
            if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = netlist.output_net(instance, ["Y"])
                state = (output, inverted ^ bool(INVERTER.match(master)))
                if output and state not in reached:
                    reached.add(state)
                    pending.append(state)
    return {net for net, inverted in reached if not inverted}


# The next chain pins behind a net, through buffers and inverters, with the
# number of inverters passed.
def chain_loads(netlist, net, enable_nets, partitions, end_port):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == netlist.net(end_port):
            found.append(("port", end_port, inversions))
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.masters[instance]
            if FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif LATCH.match(master) and pin == "D":
                found.append(("latch", instance, inversions))
            elif GATE.match(master) and pin == "A" and netlist.net(netlist.pins[instance].get("B", "")) in enable_nets:
                found.append(("gate", instance, inversions))
            elif instance in partitions and re.fullmatch(r"scan_in\[\d+\]", pin):
                found.append(("partition", (instance, pin), inversions))
            elif pin == "A" and BUFFER.match(master):
                pending.append((netlist.output_net(instance, ["Y"]), inversions))
            elif pin == "A" and INVERTER.match(master):
                pending.append((netlist.output_net(instance, ["Y"]), inversions + 1))
    return found


# The clock port behind a clock pin, back through the clock tree.
def clock_port(netlist, drivers, net):
    for _ in range(60):
        if net in netlist.ports and netlist.ports[net] == "input":
            return net
        driver = drivers.get(net)
        if driver is None:
            return None
        instance, pin = driver
        master = netlist.masters[instance]
        if CLOCK_GATE.match(master):
            net = netlist.net(netlist.pins[instance]["CLK"])
        elif BUFFER.match(master) or INVERTER.match(master):
            net = netlist.net(netlist.pins[instance]["A"])
        else:
            return None
    return None


def driver_map(netlist):
    outputs = {"Y", "QN", "Q", "GCLK"}
    drivers = {}
    for instance, pins in netlist.pins.items():
        for pin, net in pins.items():
            if pin in outputs:
                drivers[netlist.net(net)] = (instance, pin)
    return drivers


# Walk chain k from its scan input to its scan output in the netlist, and
# return the cells and partition segments in shift order.
def trace_chain(netlist, k, enable_nets, partitions, drivers):
    start = "scan_in[%d]" % k
    end = "scan_out[%d]" % k
    if start not in netlist.ports or end not in netlist.ports:
        raise Mismatch("chain%d: no port %s or %s in %s" % (k, start, end, netlist.path))
    steps = []
    inversions = 0
    net = netlist.net(start)
    for _ in range(200000):
        found = chain_loads(netlist, net, enable_nets, partitions, end)
        if len(found) != 1:
            names = ", ".join(str(item[1]) for item in found) or "nothing"
            raise Mismatch("chain%d: net %s leads to %s" % (k, net, names))
        kind, item, passed = found[0]
        inversions += passed
        if kind == "port":
            return steps, inversions % 2
        if kind == "partition":
            instance, pin = item
            steps.append(("partition", instance, int(pin[8:-1]), None))
            net = netlist.net(netlist.pins[instance]["scan_out[%d]" % int(pin[8:-1])])
            continue
        clock = None
        if kind in ("flop", "latch"):
            clock = clock_port(netlist, drivers, netlist.net(netlist.pins[item]["CLK"]))
        steps.append((kind, item, None, clock))
        if kind == "flop":
            inversions += 1
            net = netlist.output_net(item, ["QN", "Q"])
        elif kind == "latch":
            net = netlist.output_net(item, ["Q"])
        else:
            net = netlist.output_net(item, ["Y"])
        if net is None:
            raise Mismatch("chain%d: %s drives no net" % (k, item))
    raise Mismatch("chain%d: no end found" % k)


def read_chain_file(path):
    try:
        data = json.load(open(path))
        chains = data["chains"]
        for chain in chains:
            chain["name"], chain["scan_in"], chain["scan_out"], chain["flops"], chain["segments"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable("chain file %s: %s" % (path, error))
    return chains


# Compare one level's chain file with its traced netlist.
def compare(chains, traces, partition_lengths, problems):
    rows = []
    for k, chain in enumerate(chains):
        steps, inverted = traces[k]
        listed = []
        for segment in chain["segments"]:
            if segment["kind"] == "partition":
                listed.append(("partition", segment["instance"], segment["chain"]))
            else:
                for name, kind, clock in segment["cells"]:
                    listed.append((kind, name.replace("\\", ""), clock))
        traced = [(kind, name, chain_number if kind == "partition" else clock) for kind, name, chain_number, clock in steps]
        if len(listed) != len(traced):
            problems.append("%s: the chain file lists %d elements, the netlist has %d" % (chain["name"], len(listed), len(traced)))
        for position, (file_item, net_item) in enumerate(zip(listed, traced)):
            if file_item[:2] != net_item[:2]:
                problems.append("%s: element %d is %s %s in the chain file, %s %s in the netlist" %
                                (chain["name"], position, file_item[0], file_item[1], net_item[0], net_item[1]))
                break
            if file_item[0] in ("partition", "flop", "latch") and file_item[2] != net_item[2]:
                problems.append("%s: %s has %s in the chain file, %s in the netlist" %
                                (chain["name"], file_item[1], file_item[2], net_item[2]))
        flops = 0
        for kind, name, chain_number, _ in steps:
            if kind == "flop":
                flops += 1
            elif kind == "partition":
                flops += partition_lengths[chain_number]
        if flops != chain["flops"]:
            problems.append("%s: the chain file says %d flops, the netlist has %d" % (chain["name"], chain["flops"], flops))
        rows.append((chain, steps, flops, inverted))
    return rows


# CONSTRAINTS
def read_modes(constraints, level):
    modes = []
    for mode in MODES[level]:
        path = "%s/%s_%s.sdc" % (constraints, level, mode)
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable("constraints %s: %s" % (path, error))
        variables = dict(re.findall(r"^\s*set\s+(\w+)\s+([0-9.]+)\s*$", text, re.M))
        clocks = {}
        for name, period in re.findall(r"^\s*create_clock\s+-name\s+(\w+)\s+-period\s+(\S+)", text, re.M):
            value = variables.get(period[1:]) if period.startswith("$") else period
            if value is None:
                raise Unreadable("constraints %s: period %s of %s unresolved" % (path, period, name))
            clocks[name] = float(value)
        cases = {}
        for value, port in re.findall(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]", text, re.M):
            cases[port] = value
        if "clk" not in clocks:
            raise Unreadable("constraints %s: no clock clk" % path)
        modes.append((mode, path, clocks, cases))
    return modes


# OUTPUT
def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def segments_of(steps, partition_lengths, partition_latches):
    segments = []
    current = None
    for kind, name, chain_number, clock in steps:
        if kind == "partition":
            segments.append({"name": "%s chain %d" % (name, chain_number), "flops": partition_lengths[chain_number],
                             "latches": partition_latches[chain_number], "clocks": ["clk"], "first": "%s/scan_in[%d]" % (name, chain_number),
                             "last": "%s/scan_out[%d]" % (name, chain_number)})
            current = None
            continue
        if current is None:
            current = {"name": "top" if partition_lengths else "engine", "flops": 0, "latches": 0, "clocks": [],
                       "first": name, "last": name}
            segments.append(current)
        if kind == "flop":
            current["flops"] += 1
        elif kind == "latch":
            current["latches"] += 1
        if clock and clock not in current["clocks"]:
            current["clocks"].append(clock)
        current["last"] = name
    top_segments = [segment for segment in segments if segment["name"] == "top"]
    if len(top_segments) == 2:
        top_segments[0]["name"] = "head"
        top_segments[1]["name"] = "tail"
    return segments


def write_definitions(path, level, sources, modes, rows, partition_lengths, partition_latches, cell_masters):
    shift = [mode for mode in modes if mode[0] == "shift"][0]
    shift_period = shift[2]["clk"]
    latch_masters = ", ".join(sorted(cell_masters["latch"]))
    gate_masters = ", ".join(sorted(cell_masters["gate"]))
    lines = ["Scan chains of %s" % level,
             "Generated by flow/scan_definitions.py from %s. Do not edit." % ", ".join(sources),
             "",
             "Shift runs at %.0f MHz (clk period %.0f ps in %s). The scan enable is scan_en, and"
             % (1e6 / shift_period, shift_period, shift[1]),
             "scan_en and test_mode hold the values of the mode table. Every scan flop shifts out of QN,",
             "so each one inverts the data. The lockup latches are %s, and every chain end passes an AND gate" % latch_masters,
             "(%s) with scan_en, so a scan output reads 0 while scan_en is 0." % gate_masters,
             "Lengths were traced in the netlist from each scan input to its scan output.",
             ""]

    lines.append("Mode values")
    headers = ["mode", "constraints"] + ["%s period (ps)" % clock for clock in sorted(modes[0][2])] + \
        [port for port in MODE_PORTS if any(port in mode[3] for mode in modes)]
    mode_rows = []
    for mode, mode_path, clocks, cases in modes:
        row = [mode, mode_path] + ["%g" % clocks.get(clock, 0) for clock in sorted(modes[0][2])]
        row += [cases.get(port, "free") for port in MODE_PORTS if any(port in item[3] for item in modes)]
        mode_rows.append(row)
    lines += table(headers, mode_rows)
    lines.append("")

    lines.append("Chains")
    chain_rows = []
    for chain, steps, flops, inverted in rows:
        latches = sum(1 for step in steps if step[0] == "latch")
        latches += sum(partition_latches[step[2]] for step in steps if step[0] == "partition")
        clocks = []
        for step in steps:
            clock = "clk" if step[0] == "partition" else step[3]
            if clock and clock not in clocks:
                clocks.append(clock)
        chain_rows.append([chain["name"], chain["scan_in"], chain["scan_out"], flops, latches, " ".join(clocks),
                           "inverted" if inverted else "not inverted"])
    lines += table(["chain", "scan in", "scan out", "flops", "lockup latches", "clocks", "scan out against scan in"],
                   chain_rows)
    lengths = [row[3] for row in chain_rows]
    lines.append("")
    lines.append("Longest chain %d flops, shortest %d (%.2f%% apart). Shift of the longest takes %.1f us at %.0f MHz."
                 % (max(lengths), min(lengths), 100.0 * (max(lengths) - min(lengths)) / max(lengths),
                    max(lengths) * shift_period / 1e6, 1e6 / shift_period))
    lines.append("")

    lines.append("Segments in shift order")
    segment_rows = []
    for chain, steps, flops, inverted in rows:
        for segment in segments_of(steps, partition_lengths, partition_latches):
            segment_rows.append([chain["name"], segment["name"], segment["flops"], segment["latches"],
                                 " ".join(segment["clocks"]), segment["first"], segment["last"]])
    lines += table(["chain", "segment", "flops", "lockup latches", "clocks", "first cell", "last cell"], segment_rows)
    lines.append("")

    lines.append("Lockup latches")
    latch_rows = []
    for chain, steps, flops, inverted in rows:
        for position, (kind, name, chain_number, clock) in enumerate(steps):
            if kind != "latch":
                continue
            following = steps[position + 1] if position + 1 < len(steps) else None
            if following and following[0] == "gate":
                following = steps[position + 2] if position + 2 < len(steps) else None
            if following is None:
                before = chain["scan_out"]
            elif following[0] == "partition":
                before = "%s chain %d" % (following[1], following[2])
            else:
                before = "%s (%s)" % (following[1], following[3])
            latch_rows.append([chain["name"], name, clock, before])
    if partition_lengths:
        lines.append("Each engine chain also ends in a lockup latch of its own, counted in the chain table.")
    lines += table(["chain", "latch", "clock", "next element"], latch_rows)
    lines.append("")

    with open(path, "w") as out:
        out.write("\n".join(lines))


# Masters of the lockup latches and end gates met on every level's chains.
CELL_MASTERS = {"latch": set(), "gate": set()}


def trace_level(netlist_path, chain_path, partition_lengths, problems):
    netlist = Netlist(netlist_path)
    chains = read_chain_file(chain_path)
    enable_nets = buffered_nets(netlist, "scan_en")
    partitions = {name for name, master in netlist.masters.items() if master == "dbf_engine"}
    if bool(partitions) != bool(partition_lengths):
        raise Mismatch("%s: partition instances and the partition chain file disagree" % netlist_path)
    drivers = driver_map(netlist)
    traces = []
    for k in range(len(chains)):
        try:
            traces.append(trace_chain(netlist, k, enable_nets, partitions, drivers))
        except Mismatch as error:
            problems.append(str(error))
            traces.append(([], 0))
    rows = compare(chains, traces, partition_lengths, problems)
    for chain, steps, flops, inverted in rows:
        for kind, name, chain_number, clock in steps:
            if kind in CELL_MASTERS:
                CELL_MASTERS[kind].add(netlist.masters[name])
    return rows


# Exits 1 when a chain file and its netlist disagree, 2 when a file cannot
# be read.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(MODES))
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--engine-chains")
    parser.add_argument("--engine-netlist")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    problems = []
    partition_lengths = []
    partition_latches = []
    sources = [arguments.chains, arguments.netlist]
    try:
        if arguments.engine_chains:
            sources += [arguments.engine_chains, arguments.engine_netlist]
            for chain, steps, flops, inverted in trace_level(arguments.engine_netlist, arguments.engine_chains, [], problems):
                partition_lengths.append(flops)
                partition_latches.append(sum(1 for step in steps if step[0] == "latch"))
        rows = trace_level(arguments.netlist, arguments.chains, partition_lengths, problems)
        modes = read_modes(arguments.constraints, arguments.level)
    except (Unreadable, Mismatch) as error:
        print("FAIL unreadable: %s" % error)
        return 2
    except (KeyError, IndexError, ValueError, TypeError) as error:
        print("FAIL unreadable: %s: %r" % (type(error).__name__, error))
        return 2

    for problem in problems[:10]:
        print("FAIL scan definitions: %s" % problem)
    if problems:
        print("FAIL scan definitions: %d problems" % len(problems))
        return 1

    write_definitions(arguments.out, arguments.level, sources, modes, rows, partition_lengths, partition_latches, CELL_MASTERS)
    for chain, steps, flops, inverted in rows:
        print("%s: %d flops in the chain file and the netlist" % (chain["name"], flops))
    print("wrote %s" % arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())

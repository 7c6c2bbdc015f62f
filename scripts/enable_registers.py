#!/usr/bin/env python3
# ===========================================================================
# enable_registers.py : enable-loaded registers on ungated clocks
# ===========================================================================

import argparse
import collections
import csv
import glob
import itertools
import json
import os
import re
import subprocess
import sys
import tempfile

TREE_HEADER = ["instance", "master", "clock", "level", "gate", "sinks", "loads", "tree_sinks", "net_type"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

FLOP = re.compile(r"^sg13g2_(sdf|df)")
GATE = re.compile(r"^sg13g2_slgcp_")
PASS = re.compile(r"^sg13g2_(buf|dlygate|inv)_")
INVERT = re.compile(r"^sg13g2_inv_")
ENABLE_CELL = re.compile(r"^\$(a|s|al)?dff\w*e$")

# Synchronizer stages and the downlink pipe hold no enable and must never
# be gated, so they are left out by name.
EXCLUDED = [
    ("synchronizer stages (sync_cell, reset_sync)", re.compile(r"(^|\.)\w*_sync\.stage[12]\$")),
    ("downlink pipe stages (downlink_pipe)", re.compile(r"^u_downlink_pipe\.(stage_1|dl_out)\[")),
]

MAX_DEPTH = 4
MAX_LEAVES = 12
MAX_CELLS = 40

DEFINITIONS = """\
A register loads on an enable when its D input equals its own Q whenever
one net of the logic cone of D, or failing that a pair of nets, is at a
given value. The cone is opened from D backwards through combinational
cells, one logic level at a time (buffers and inverters are free), up to
{depth} levels, {leaves} leaves and {cells} cells, and is evaluated over
every value of its leaves. Each such net is traced back through buffers
and inverters to its source net, and the register's own Q does not count
as one. A register is clocked every cycle when no clock gate lies between
its clock pin and the clock port.

A register usually has more than one such enable. The groups are formed
one at a time, each time taking the enable that saves most over the
registers not yet grouped, so each group is the set of registers that one
clock gate would serve.

The load duty is the fraction of the workload time during which the enable
is at its loading value, from the activity of the same netlist. For a pair
of nets it is the sum of the two, at most 1, since their joint figure is
not known.

A gate is estimated to pay when N flops at {ungated} uW each, clocked every
cycle at the main clock, cost more than the same flops gated (a linear cost
through {half_rate} uW at half rate, so {idle:.1f} uW plus {slope:.1f} uW
times the load duty) plus one gate, less the feedback cells that the gate
removes. The gate is costed at {gate:.2f} uW, the highest of the clock
gates in the power table. Every figure of the model scales with the clock
rate ({clocks}). The feedback cells are the cells on a path from Q to D in
the cone, counted only where D no longer reads Q while the enable loads,
with their power from the power table. This saving is an upper bound.

The RTL enable is the enable net of the register in the RTL, after
elaboration, flattening and flop enable extraction in Yosys. Unnamed logic
there is shown as a dash.
"""


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as handle:
        source = re.sub(r"//[^\n]*", "", handle.read())
    if len(re.findall(r"\bmodule\b", source)) != 1 or "endmodule" not in source:
        sys.exit(f"{path}: not one whole flat module")
    body = source[source.index(");", source.index("module")) + 2:source.rindex("endmodule")]
    instances = {}
    aliases = {}
    declaration = re.compile(r"^\s*(input|output|inout|wire)\b")
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
    bit = re.compile(r"\\\S+\s|[^,\s{}]+")
    assignment = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$")
    for statement in body.split(";"):
        if not statement.strip() or declaration.match(statement):
            continue
        match = assignment.match(statement)
        if match:
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = instance.match(statement)
        if not match:
            sys.exit(f"{path}: unparsed statement: {statement.strip()[:80]}")
        connections = connection.findall(match.group(3))
        if len(connections) != len(re.findall(r"\.\w+\s*\(", match.group(3))):
            sys.exit(f"{path}: unparsed connection in {match.group(2)}")
        pins = {}
        for pin, net in connections:
            if net.startswith("{"):
                bits = bit.findall(net[1:-1] + " ")
                for index, name in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net_name(name)
            elif net.strip():
                pins[pin] = net_name(net)
        instances[net_name(match.group(2))] = (match.group(1), pins)
    if not instances:
        sys.exit(f"{path}: no instances")
    return instances, aliases


def read_liberty(path, masters):
    with open(path) as handle:
        text = handle.read()
    functions = {}
    for master in masters:
        start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(master), text)
        if not start:
            continue
        depth = 0
        for index in range(start.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            if depth == 0:
                break
        block = text[start.end():index]
        outputs = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", block):
            tail = block[pin.end():pin.end() + 4000]
            function = re.match(r"[^{}]*?\bfunction\s*:\s*\"([^\"]*)\"", tail)
            direction = re.match(r"[^{}]*?\bdirection\s*:\s*\"?(\w+)", tail)
            if direction and direction.group(1) == "output" and function:
                outputs[pin.group(1)] = function.group(1)
        functions[master] = outputs
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", expression):
        sys.exit(f"function {text} is not understood")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression, text, "eval")


# ---------------------------------------------------------------------------
# Other inputs
# ---------------------------------------------------------------------------

def read_table(path, header):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != header:
        sys.exit(f"{path}: header is not {' '.join(header)}")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(header):
            sys.exit(f"{path}:{number}: {len(row)} fields, expected {len(header)}")
    return [dict(zip(header, row)) for row in rows[1:]]


def read_activity(path):
    data = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    skipped = 0
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if not line.startswith('set "::so::activity('):
                skipped += 1
                continue
            match = data.match(line)
            if not match:
                sys.exit(f"{path}:{number}: unparsed activity line")
            try:
                density, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                sys.exit(f"{path}:{number}: unparsed activity figure")
            if not 0.0 <= duty <= 1.0:
                sys.exit(f"{path}:{number}: duty {duty} outside 0 to 1")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (density, duty)
    if not activity:
        sys.exit(f"{path}: no activity")
    return activity, skipped


def read_rtl_enables(arguments):
    files = sorted(glob.glob(os.path.join(arguments.rtl, "*.sv")))
    if not files:
        sys.exit(f"{arguments.rtl}: no SystemVerilog files")
    with tempfile.TemporaryDirectory() as folder:
        design = os.path.join(folder, "rtl.json")
        script = "; ".join([
            f"read_liberty -lib {arguments.liberty}",
            *[f"read_liberty -lib {path}" for path in arguments.macro_liberty],
            f"read_slang -j 1 --top {arguments.top} -I {arguments.rtl} --ignore-assertions {' '.join(files)}",
            f"hierarchy -top {arguments.top}", "proc", "flatten", "opt_clean", "opt_dff", "opt_clean",
            f"write_json {design}"])
        try:
            result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            sys.exit(f"yosys did not run: {error}")
        if result.returncode != 0:
            sys.exit(f"yosys failed on the RTL:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        with open(design) as handle:
            module = json.load(handle)["modules"][arguments.top]

    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append((net["hide_name"], name if len(net["bits"]) == 1 else f"{name}[{index}]"))

    # Each register bit, under every name that it has, to its enable
    enables = {}
    for cell in module["cells"].values():
        if not ENABLE_CELL.match(cell["type"]):
            continue
        shown = sorted((hidden, len(name), name) for hidden, name in names[cell["connections"]["EN"][0]])
        enable = shown[0][2] if shown and not shown[0][0] else "-"
        if cell["parameters"].get("EN_POLARITY", "1").lstrip("0") != "1":
            enable = "!" + enable
        for bit in cell["connections"]["Q"]:
            for _, name in names[bit]:
                enables[name] = enable
    if not enables:
        sys.exit("the RTL holds no register with an enable")
    return enables


# ---------------------------------------------------------------------------
# Cone of D
# ---------------------------------------------------------------------------

class Design:
    def __init__(self, instances, aliases, functions):
        self.instances = instances
        self.functions = functions
        self.aliases = aliases
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in instances.items():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                net = self.resolve(net)
                if pin in outputs or FLOP.match(master) and pin in ("Q", "Q_N") or \
                        GATE.match(master) and pin == "GCLK":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.compiled = {}
        for master, outputs in functions.items():
            for pin, text in outputs.items():
                self.compiled[(master, pin)] = compile_function(text)

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def constant(self, net):
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        driver = self.driver.get(net)
        if driver:
            master, _ = self.instances[driver[0]]
            function = self.functions.get(master, {}).get(driver[1])
            if function in ("0", "1"):
                return int(function)
        return None

    def combinational(self, net):
        driver = self.driver.get(net)
        if not driver:
            return None
        master, _ = self.instances[driver[0]]
        if FLOP.match(master) or GATE.match(master) or (master, driver[1]) not in self.compiled:
            return None
        return driver

    def source(self, net):
        inverted = False
        while True:
            driver = self.combinational(net)
            if not driver or not PASS.match(self.instances[driver[0]][0]):
                return net, inverted
            master, pins = self.instances[driver[0]]
            inverted ^= bool(INVERT.match(master))
            net = self.resolve(pins["A"])


def open_cone(design, d_net, q_net, depth):
    cells = []
    leaves = []
    seen = {d_net}
    frontier = collections.deque([(d_net, 0)])
    while frontier:
        net, level = frontier.popleft()
        driver = design.combinational(net) if net != q_net else None
        if driver and design.constant(net) is None:
            master, pins = design.instances[driver[0]]
            step = 0 if PASS.match(master) else 1
            if level + step <= depth and len(cells) < MAX_CELLS:
                names, code = design.compiled[(master, driver[1])]
                missing = [name for name in names if name not in pins]
                if missing:
                    sys.exit(f"{driver[0]}: function input {missing[0]} is not connected")
                inputs = [design.resolve(pins[name]) for name in names]
                cells.append((net, names, code, inputs, driver[0]))
                for input_net in inputs:
                    if input_net not in seen:
                        seen.add(input_net)
                        frontier.append((input_net, level + step))
                continue
        leaves.append(net)

    # Inputs before outputs
    by_net = {cell[0]: cell for cell in cells}
    ordered = []
    placed = set()
    stack = [(d_net, False)]
    while stack:
        net, ready = stack.pop()
        if net in placed or net not in by_net:
            continue
        if ready:
            placed.add(net)
            ordered.append(by_net[net])
            continue
        stack.append((net, True))
        stack.extend((input_net, False) for input_net in by_net[net][3] if input_net not in placed)
    return ordered, leaves


class Cone:
    def __init__(self, design, cells, leaves):
        self.cells = cells
        variable = [net for net in leaves if design.constant(net) is None]
        width = 1 << len(variable)
        self.ones = (1 << width) - 1
        self.leaves = {}
        for net in leaves:
            value = design.constant(net)
            if value is not None:
                self.leaves[net] = self.ones if value else 0
        for index, net in enumerate(variable):
            block = 1 << index
            period = ((1 << block) - 1) << block
            self.leaves[net] = period * (self.ones // ((1 << 2 * block) - 1))
        self.variable = variable

    def evaluate(self, forced):
        values = dict(self.leaves)
        values.update(forced)
        for net, names, code, inputs, _ in self.cells:
            if net in forced:
                continue
            scope = {name: values[input_net] for name, input_net in zip(names, inputs)}
            values[net] = eval(code, {}, scope) & self.ones
        return values


def hold_enables(design, d_net, q_net):
    found = {}
    feedback = None
    widest = None
    for depth in range(1, MAX_DEPTH + 1):
        cells, leaves = open_cone(design, d_net, q_net, depth)
        if sum(design.constant(net) is None for net in leaves) > MAX_LEAVES:
            break
        cone = Cone(design, cells, leaves)
        if q_net in leaves:
            widest = Holds(cone, d_net, q_net)
            for term in widest.terms():
                if widest.holds([term]):
                    record(design, found, widest, [term], q_net)
            if found and feedback is None:
                feedback = feedback_cells(cells, q_net)
        if len(cells) >= MAX_CELLS:
            break

    # A hold on two nets, as a load with a synchronous clear gives
    if not found and widest is not None:
        for first, second in itertools.combinations(widest.terms(), 2):
            if first[0] != second[0] and widest.holds([first, second]):
                record(design, found, widest, [first, second], q_net)
        if found:
            feedback = feedback_cells(widest.cone.cells, q_net)
    return found, feedback


class Holds:
    # A hold is a set of net values on whose rows D equals Q. On the other
    # rows the register loads, and where D reads Q on none of them, a gate
    # removes the feedback cells.
    def __init__(self, cone, d_net, q_net):
        self.cone = cone
        self.values = cone.evaluate({})
        ones = cone.ones
        self.differs = self.values[d_net] ^ self.values[q_net]
        low = cone.evaluate({q_net: 0})
        high = cone.evaluate({q_net: ones})
        self.reads_q = low[d_net] ^ high[d_net]
        self.nets = [net for net, *_rest in cone.cells if net != d_net] + \
            [net for net in cone.variable if net != q_net]

    def terms(self):
        return [(net, value) for net in self.nets for value in (0, 1)]

    def rows(self, terms):
        rows = self.cone.ones
        for net, value in terms:
            rows &= self.values[net] if value else ~self.values[net]
        return rows

    def holds(self, terms):
        rows = self.rows(terms)
        return rows != 0 and rows & self.differs == 0

    def removable(self, terms):
        return (self.cone.ones & ~self.rows(terms)) & self.reads_q == 0


def record(design, found, holds, terms, q_net):
    sources = []
    for net, hold in terms:
        source, inverted = design.source(net)
        sources.append((source, hold ^ inverted))

    # A register that holds on its own value (set or clear only) has no enable
    if len({source for source, _ in sources}) < len(sources) or q_net in {source for source, _ in sources}:
        return
    key = tuple(sorted(sources))
    found[key] = found.get(key, False) or holds.removable(terms)


def feedback_cells(cells, q_net):
    reached = {q_net}
    names = []
    for net, _, _, inputs, instance in cells:
        if any(input_net in reached for input_net in inputs):
            reached.add(net)
            names.append(instance)
    return names


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def table(headings, rows):
    cells = [[str(value) for value in row] for row in [headings] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        text = [value.rjust(widths[column]) if column and re.match(r"^[-+]?\d[\d.]*$", value)
                else value.ljust(widths[column]) for column, value in enumerate(row)]
        lines.append("  ".join(text).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def literal(text):
    return f"``{text}``" if text else ""


def section(title, sentence, body):
    return f"{title}\n{'-' * len(title)}\n\n{sentence}\n\n{body}\n"


def register_of(instance):
    return re.sub(r"\[\d+\]$", "", instance.split("$")[0])


def net_label(design, net):
    driver = design.driver.get(net)
    if driver and FLOP.match(design.instances[driver[0]][0]):
        return driver[0].split("$")[0]
    return net


def condition(design, terms):
    return " or ".join(("!" if hold else "") + net_label(design, source) for source, hold in terms)


def driver_logic(design, net):
    driver = design.combinational(net)
    if not driver:
        return ""
    master, pins = design.instances[driver[0]]
    names = design.compiled[(master, driver[1])][0]
    inputs = []
    for name in names:
        source, inverted = design.source(design.resolve(pins[name]))
        inputs.append(("!" if inverted else "") + net_label(design, source))
    return f"{master.replace('sg13g2_', '')}({', '.join(inputs)})"


def activity_of(design, activity, net):
    driver = design.driver.get(net)
    keys = [f"{driver[0]}.{driver[1]}"] if driver else [net]
    keys += [f"{name}.{pin}" for name, pin in design.loads.get(net, [])]
    for key in keys:
        if key in activity:
            return activity[key]
    sys.exit(f"no activity for net {net}")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="List enable-loaded registers on ungated clocks.")
    parser.add_argument("--netlist", required=True, help="final netlist (Verilog)")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty file")
    parser.add_argument("--macro-liberty", action="append", default=[], help="macro Liberty file")
    parser.add_argument("--activity", required=True, help="activity of the same netlist (Tcl)")
    parser.add_argument("--clock-tree", required=True, help="table of clock_tree_table.tcl (TSV)")
    parser.add_argument("--power", required=True, help="per-instance power table (TSV)")
    parser.add_argument("--rtl", required=True, help="folder of the RTL that the netlist was built from")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--ungated-uw", type=float, default=8.3, help="flop clocked every cycle")
    parser.add_argument("--half-rate-uw", type=float, default=4.7, help="flop gated to half rate")
    parser.add_argument("--report", required=True, help="reStructuredText output")
    parser.add_argument("--summary", required=True, help="JSON output")
    arguments = parser.parse_args()

    instances, aliases = read_netlist(arguments.netlist)
    masters = {master for master, _ in instances.values()}
    functions = read_liberty(arguments.liberty, masters)
    unknown = sorted(master for master in masters if master.startswith("sg13g2_") and master not in functions)
    if unknown:
        sys.exit(f"{arguments.liberty}: no cell {unknown[0]}")
    design = Design(instances, aliases, functions)
    activity, skipped = read_activity(arguments.activity)
    tree = {row["instance"]: row for row in read_table(arguments.clock_tree, TREE_HEADER)}
    power = {}
    for row in read_table(arguments.power, POWER_HEADER):
        try:
            power[row["instance"]] = float(row["total_w"])
        except ValueError:
            sys.exit(f"{arguments.power}: unparsed power of {row['instance']}")
    rtl_enables = read_rtl_enables(arguments)

    # Model
    slope = 2 * (arguments.ungated_uw - arguments.half_rate_uw)
    idle = arguments.ungated_uw - slope
    gates = [power[name] * 1e6 for name, (master, _) in instances.items() if GATE.match(master) and name in power]
    if not gates:
        sys.exit("no clock gate of the netlist in the power table")
    gate_uw = max(gates)

    # Flops, their clock gates and their enables
    flops = sorted(name for name, (master, _) in instances.items() if FLOP.match(master))
    if not flops:
        sys.exit(f"{arguments.netlist}: no flops")
    candidates = {}
    excluded = collections.defaultdict(list)
    gated = collections.defaultdict(list)
    for name in flops:
        master, pins = instances[name]
        reason = next((label for label, pattern in EXCLUDED if pattern.search(name)), None)
        if reason:
            excluded[reason].append(name)
            continue
        clock_driver = design.driver.get(design.resolve(pins["CLK"]))
        if not clock_driver or clock_driver[0] not in tree:
            sys.exit(f"{name}: clock pin not driven from the clock tree table")
        row = tree[clock_driver[0]]
        gate = clock_driver[0] if GATE.match(row["master"]) else row["gate"]
        found, feedback = hold_enables(design, design.resolve(pins["D"]), design.resolve(pins["Q"]))
        if not found:
            continue
        if gate != "-":
            gated[gate].append(name)
            continue
        candidates[name] = (found, feedback, row["clock"])
    if not candidates:
        sys.exit("no enable-loaded register on an ungated clock was found")

    # Clock rates against the main clock, which the model figures are for
    rates = {}
    for clock in sorted({clock for *_rest, clock in candidates.values()} | {"clk"}):
        density, _ = activity.get(clock, (None, None))
        if not density:
            sys.exit(f"no activity for clock port {clock}")
        rates[clock] = density / 2
    scale = {clock: rate / rates["clk"] for clock, rate in rates.items()}

    def estimate(terms, clock, names):
        load = 0.0
        for source, hold in terms:
            _, duty = activity_of(design, activity, source)
            load += duty if hold == 0 else 1.0 - duty
        load = min(load, 1.0)
        removed = [name for name in names if candidates[name][0][terms]]
        feedback_uw = sum(power.get(cell, 0.0) for name in removed for cell in candidates[name][1]) * 1e6
        now = len(names) * arguments.ungated_uw * scale[clock]
        after = (len(names) * (idle + slope * load) + gate_uw) * scale[clock] - feedback_uw
        measured = sum(power.get(name, 0.0) for name in names) * 1e6
        return {"duty": load, "measured_uw": measured, "feedback_removed": len(removed), "feedback_uw": feedback_uw,
                "now_uw": now, "gated_uw": after, "saving_uw": now - after}

    # Groups, taking the enable that saves most first
    groups = []
    left = set(candidates)
    while left:
        options = collections.defaultdict(list)
        for name in left:
            found, _, clock = candidates[name]
            for terms in found:
                options[(terms, clock)].append(name)
        best = None
        for (terms, clock), names in options.items():
            figures = estimate(terms, clock, names)
            rank = (figures["saving_uw"], len(names), -len(terms), terms)
            if best is None or rank > best[0]:
                best = (rank, terms, clock, sorted(names), figures)
        _, terms, clock, names, figures = best
        groups.append((terms, clock, names, figures))
        left -= set(names)

    rows = []
    for terms, clock, names, figures in groups:
        registers = collections.Counter(register_of(name) for name in names)
        rtl = sorted({rtl_enables.get(name.split("$")[0], "none") for name in names})
        rows.append({"enable": condition(design, terms), "terms": [list(term) for term in terms],
                     "logic": [driver_logic(design, source) for source, _ in terms],
                     "rtl_enable": rtl, "clock": clock,
                     "units": sorted({name.split(".")[0] for name in names}), "flops": len(names),
                     "registers": {key: registers[key] for key in sorted(registers)},
                     **figures, "pays": figures["saving_uw"] > 0})
    rows.sort(key=lambda row: (-row["saving_uw"], row["enable"]))

    # The RTL enables against the netlist
    listed = {name for _, _, names, _ in groups for name in names}
    left_out = {name for names in excluded.values() for name in names}
    behind_gates = {name for names in gated.values() for name in names}
    rtl_flops = {name for name in flops if name.split("$")[0] in rtl_enables}
    comparison = {
        "with an RTL enable, listed": len(rtl_flops & listed),
        "with an RTL enable, behind a clock gate": len(rtl_flops & behind_gates),
        "with an RTL enable, left out by name": len(rtl_flops & left_out),
        "with an RTL enable, no hold found": len(rtl_flops - listed - behind_gates - left_out),
        "without an RTL enable, listed": len(listed - rtl_flops),
    }
    missed = sorted({register_of(name) for name in rtl_flops - listed - behind_gates - left_out})

    summary = {"model": {"ungated_uw": arguments.ungated_uw, "half_rate_uw": arguments.half_rate_uw,
                         "gate_uw": gate_uw, "clock_hz": rates},
               "excluded": {reason: sorted({register_of(name) for name in names})
                            for reason, names in excluded.items()},
               "behind_gates": {gate: len(names) for gate, names in gated.items()},
               "rtl_comparison": comparison, "rtl_enable_no_hold_found": missed, "groups": rows}

    # Report
    text = ["Enable-loaded registers", "=======================", "",
            ".. Generated by scripts/enable_registers.py; do not edit.", "",
            "Inputs:", "",
            f"- netlist: ``{os.path.abspath(arguments.netlist)}``",
            f"- activity: ``{os.path.abspath(arguments.activity)}`` "
            f"({len(activity)} pins, {skipped} lines of code skipped)",
            f"- clock tree table: ``{os.path.abspath(arguments.clock_tree)}``",
            f"- power table: ``{os.path.abspath(arguments.power)}``",
            f"- RTL: ``{os.path.abspath(arguments.rtl)}`` (top {arguments.top})", "",
            DEFINITIONS.format(depth=MAX_DEPTH, leaves=MAX_LEAVES, cells=MAX_CELLS,
                               ungated=arguments.ungated_uw, half_rate=arguments.half_rate_uw,
                               idle=idle, slope=slope, gate=gate_uw,
                               clocks=", ".join(f"{clock} {rate / 1e6:.1f} MHz" for clock, rate in rates.items()))]

    table_rows = []
    for row in rows:
        table_rows.append([literal(row["enable"]), literal(", ".join(row["rtl_enable"])), row["clock"],
                           " ".join(row["units"]), row["flops"], f"{row['duty']:.3f}",
                           f"{row['measured_uw']:.1f}", f"{row['feedback_uw']:.1f}", f"{row['now_uw']:.1f}",
                           f"{row['gated_uw']:.1f}", f"{row['saving_uw']:.1f}", "yes" if row["pays"] else "no"])
    paying = [row for row in rows if row["pays"]]
    table_rows.append(["total", "", "", "", sum(row["flops"] for row in rows), "",
                       f"{sum(row['measured_uw'] for row in rows):.1f}", "", "", "",
                       f"{sum(row['saving_uw'] for row in paying):.1f}", str(len(paying))])
    text.append(section("Groups by enable",
                        "Each group is listed with its load condition in the netlist (! for a load "
                        "while low), the RTL enable of its registers (none where the RTL has no "
                        "enable), its flop count and the load duty. Power is in uW. Measured is "
                        "the power of the flop cells in the power table, and Now, Gated and Saving "
                        "are the model's. The saving totals the groups that pay.",
                        table(["Load condition", "RTL enable", "Clock", "Unit", "Flops", "Duty",
                               "Measured", "Feedback", "Now", "Gated", "Saving", "Pays"], table_rows)))

    register_rows = []
    for row in rows:
        for register, count in row["registers"].items():
            register_rows.append([literal(register), count, literal(row["enable"])])
    text.append(section("Registers", "The registers of each group are listed by name.",
                        table(["Register", "Flops", "Load condition"], register_rows)))

    logic_rows = []
    for row in rows:
        for (source, _), logic in zip(row["terms"], row["logic"]):
            if logic:
                logic_rows.append([literal(net_label(design, source)), literal(logic)])
    text.append(section("Enable logic",
                        "Combinational enable nets are given with the cell that drives them and "
                        "its input sources.",
                        table(["Net", "Driver"], sorted(set(map(tuple, logic_rows))))))

    left_rows = [[reason, len(names), ", ".join(literal(name) for name in sorted({register_of(name) for name in names}))]
                 for reason, names in excluded.items()]
    left_rows += [[f"enable-loaded behind {literal(gate)}", len(names), ""] for gate, names in sorted(gated.items())]
    if not gated:
        left_rows.append(["enable-loaded behind a clock gate", 0, ""])
    text.append(section("Left out", "These flops are not listed above.",
                        table(["Flops", "Count", "Registers"], left_rows)))

    text.append(section("RTL enables",
                        "The flops that have an enable in the RTL are compared with those found "
                        "in the netlist.",
                        table(["Flops", "Count"], [[key, value] for key, value in comparison.items()])))
    if missed:
        text.append("Registers with an RTL enable and no hold found in the netlist: "
                    + ", ".join(literal(name) for name in missed) + ".\n")

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(text))
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")
    print("\n".join(text))


if __name__ == "__main__":
    main()

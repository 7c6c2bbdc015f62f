# ===========================================================================
# eco_patch.py : changed register cones as an OpenROAD edit script
# ===========================================================================

# The database keeps the net names of the netlist that it was built from
# (--names), not those of the revision that it holds (--before), since each
# synthesis numbers its nets afresh. A cone is shared with the database only
# where the structure and the name both match.

import argparse
import json
import os
import random
import re
import subprocess
import sys
import tempfile

sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r"^(sg13g2_(s?df|dl[hl]|dllr|s?lgcp)|RM_)")
BUFFER     = re.compile(r"^sg13g2_buf_")
CLOCK_PINS = {"CLK", "GATE_N"}


def read_netlist(path, liberties):
    with tempfile.TemporaryDirectory() as folder:
        out = os.path.join(folder, "netlist.json")
        script = "".join(f"read_liberty -lib {lib}; " for lib in liberties)
        script += f"read_verilog {path}; write_json {out}"
        subprocess.run(["yosys", "-q", "-p", script], check=True)
        with open(out) as channel:
            design = json.load(channel)
    modules = design["modules"]
    tops = [name for name, module in modules.items()
            if module.get("attributes", {}).get("top") or len(modules) == 1]
    if not tops:
        tops = [name for name, module in modules.items() if module.get("cells")]
    return Netlist(modules[tops[0]])


def register_key(name):
    """A register's name without the cell kind that synthesis appended"""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.driver = {}
        self.names = {}
        self.ports = {}
        for name, port in module["ports"].items():
            width = len(port["bits"])
            for index, bit in enumerate(port["bits"]):
                label = name if width == 1 else f"{name}[{index}]"
                self.ports[label] = (port["direction"], bit)
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label)
        for name, net in module["netnames"].items():
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                label = name if width == 1 else f"{name}[{index}]"
                self.names.setdefault(bit, []).append(label)
        self.registers = {}
        for name, cell in self.cells.items():
            if SEQUENTIAL.match(cell["type"]):
                self.registers[register_key(name)] = name
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        self.driver[bit] = ("cell", name, pin)

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name]["type"]))


class Hasher:
    """Structural keys shared by several netlists, buffers passed through"""

    def __init__(self):
        self.table = {}

    def number(self, key):
        return self.table.setdefault(key, len(self.table))

    def net(self, netlist, bit, memo):
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            key, pending = self.key(netlist, top, memo)
            if pending:
                stack.extend(pending)
                continue
            memo[top] = key[1] if key[0] == "alias" else self.number(key)
            stack.pop()
        return memo[bit]

    def key(self, netlist, bit, memo):
        if bit in ("0", "1", "x", "z"):
            return ("constant", "1" if bit == "1" else "0"), []
        source = netlist.driver.get(bit)
        if source is None:
            return ("undriven",), []
        if source[0] == "port":
            return ("port", source[1]), []
        cell = netlist.cells[source[1]]
        kind = cell["type"]
        if kind == "sg13g2_tiehi":
            return ("constant", "1"), []
        if kind == "sg13g2_tielo":
            return ("constant", "0"), []
        if netlist.sequential(source[1]):
            return ("register", register_key(source[1]), source[2]), []
        inputs = sorted((pin, bits[0]) for pin, bits in cell["connections"].items()
                        if cell["port_directions"][pin] == "input")
        pending = [net for pin, net in inputs if net not in memo]
        if pending:
            return None, pending
        if BUFFER.match(kind):
            return ("alias", memo[inputs[0][1]]), []
        return (kind, source[2], tuple((pin, memo[net]) for pin, net in inputs)), []


class Simulator:
    """Bit-parallel simulation from random register and port values"""

    WIDTH = 1 << 16

    def __init__(self, liberties):
        self.functions = {}
        for path in liberties:
            cell = pin = None
            with open(path) as channel:
                for line in channel:
                    found = re.match(r"\s*cell\s*\(\"?([\w]+)\"?\)", line)
                    if found:
                        cell = found.group(1)
                        continue
                    found = re.match(r"\s*pin\s*\(\"?([\w]+)\"?\)", line)
                    if found:
                        pin = found.group(1)
                        continue
                    found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if found and cell and pin:
                        self.functions[(cell, pin)] = compile(self.python(found.group(1)), cell, "eval")
        self.mask = (1 << self.WIDTH) - 1
        self.leaves = {}

    @staticmethod
    def python(function):
        text = re.sub(r"(\w+)'", r"(~\1)", function)
        return text.replace("!", "~").replace("*", "&").replace("+", "|")

    def leaf(self, key):
        """Random half, and a half in which the bits of a bus mostly agree,
        so that all-ones, all-zeros and the values near them occur too"""
        if key not in self.leaves:
            half = self.WIDTH // 2
            bus = re.sub(r"\[\d+\]$", "", key[1])
            common = random.Random(repr((key[0], bus))).getrandbits(half)
            generator = random.Random(repr(key))
            noise = generator.getrandbits(half)
            for _ in range(3):
                noise &= generator.getrandbits(half)
            mixed = (common & ~noise) | (generator.getrandbits(half) & noise)
            self.leaves[key] = generator.getrandbits(half) | (mixed << half)
        return self.leaves[key]

    def net(self, netlist, bit, memo):
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            value, pending = self.evaluate(netlist, top, memo)
            if pending:
                stack.extend(pending)
                continue
            memo[top] = value
            stack.pop()
        return memo[bit]

    def evaluate(self, netlist, bit, memo):
        if bit in ("0", "1", "x", "z"):
            return (self.mask if bit == "1" else 0), []
        source = netlist.driver.get(bit)
        if source is None:
            return 0, []
        if source[0] == "port":
            return self.leaf(("port", source[1])), []
        name = source[1]
        cell = netlist.cells[name]
        if netlist.sequential(name):
            return self.leaf(("register", register_key(name), source[2])), []
        inputs = {pin: bits[0] for pin, bits in cell["connections"].items()
                  if cell["port_directions"][pin] == "input"}
        pending = [net for net in inputs.values() if net not in memo]
        if pending:
            return None, pending
        function = self.functions.get((cell["type"], source[2]))
        if function is None:
            sys.exit(f"eco_patch: no function for {cell['type']} {source[2]}")
        values = {pin: memo[net] for pin, net in inputs.items()}
        return eval(function, {}, values) & self.mask, []


def endpoints(netlist):
    """Inputs of registers, clock gates and macros, and output ports"""
    points = {}
    for key, name in netlist.registers.items():
        cell = netlist.cells[name]
        for pin, direction in cell["port_directions"].items():
            if direction == "input" and pin not in CLOCK_PINS:
                points[("pin", key, pin)] = cell["connections"][pin][0]
    for label, (direction, bit) in netlist.ports.items():
        if direction == "output":
            points[("port", label)] = bit
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--names", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="*", default=[],
                        help="registers whose next state changed; a bus name means every bit")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    names  = read_netlist(arguments.names, arguments.liberty)
    before = read_netlist(arguments.before, arguments.liberty) \
        if arguments.before != arguments.names else names
    after  = read_netlist(arguments.after, arguments.liberty)
    start  = read_netlist(arguments.start, arguments.liberty)

    # Endpoints whose function changed, by simulation, with the listed ones
    hasher = Hasher()
    simulator = Simulator(arguments.liberty)
    memo_names, memo_after = {}, {}
    values_before, values_after = {}, {}
    old_points = endpoints(before)
    new_points = endpoints(after)
    listed = set()
    for name in arguments.registers:
        found = {key for key in after.registers
                 if key == name or re.fullmatch(re.escape(name) + r"\[\d+\]", key)}
        if not found:
            sys.exit(f"eco_patch: listed register {name} is not in the new netlist")
        listed |= found
    changed = []
    for point, bit in sorted(new_points.items()):
        if point not in old_points:
            if point[0] == "port":
                sys.exit(f"eco_patch: new output port {point[1]}")
            changed.append(point)
        elif point[0] == "pin" and point[1] in listed and point[2] == "D":
            changed.append(point)
        elif simulator.net(after, bit, values_after) != simulator.net(before, old_points[point], values_before):
            changed.append(point)
    added = sorted(key for key in after.registers if key not in before.registers)
    removed = sorted(key for key in before.registers if key not in after.registers)
    if removed:
        sys.exit(f"eco_patch: registers removed by the change: {' '.join(removed)}")

    # Clock pins of kept registers may not change.
    for key in after.registers:
        if key in added:
            continue
        new_cell = after.cells[after.registers[key]]
        old_cell = before.cells[before.registers[key]]
        for pin in CLOCK_PINS & set(new_cell["connections"]):
            if clock_root(after, new_cell["connections"][pin][0]) != \
               clock_root(before, old_cell["connections"][pin][0]):
                sys.exit(f"eco_patch: clock of {key} changed")

    # Nets of the database that carry a structure already, by key. Only a
    # name that the database's netlist holds, with a driver, is used.
    driven_in_start = set()
    for bit, labels in start.names.items():
        if bit in start.driver and start.driver[bit][0] == "cell":
            driven_in_start.update(labels)
    existing = {}
    for bit, labels in names.names.items():
        source = names.driver.get(bit)
        if source is None or source[0] != "cell" or names.sequential(source[1]):
            continue
        usable = [label for label in labels if label in driven_in_start and label not in names.ports]
        if usable:
            existing.setdefault(hasher.net(names, bit, memo_names), usable[0])

    # Cone copy
    lines = []
    cells = []
    nets = {}
    counter = {"cell": 0, "net": 0}
    prefix = f"eco_{arguments.revision}"

    def source_of(bit):
        """Edit-script source of a net of the new netlist"""
        if bit in ("0", "1", "x", "z"):
            return f"{{constant {1 if bit == '1' else 0}}}"
        source = after.driver.get(bit)
        if source is None:
            sys.exit(f"eco_patch: undriven net {after.names.get(bit)} in the cone")
        if source[0] == "port":
            return f"{{port {source[1]}}}"
        cell = after.cells[source[1]]
        if cell["type"] == "sg13g2_tiehi":
            return "{constant 1}"
        if cell["type"] == "sg13g2_tielo":
            return "{constant 0}"
        if after.sequential(source[1]):
            if cell["type"].startswith("RM_"):
                return f"{{macro {{{source[1]}}} {source[2]}}}"
            return f"{{register {{{register_key(source[1])}}} {source[2]}}}"
        if BUFFER.match(cell["type"]):
            return source_of(cell["connections"]["A"][0])
        key = hasher.net(after, bit, memo_after)
        if key in existing:
            return f"{{existing {{{existing[key]}}}}}"
        if bit not in nets:
            nets[bit] = f"{prefix}_net_{counter['net']}"
            counter["net"] += 1
            copy_cell(source[1])
        return f"{{net {nets[bit]}}}"

    def copy_cell(name):
        cell = after.cells[name]
        instance = f"{prefix}_{counter['cell']}"
        counter["cell"] += 1
        cells.append(instance)
        body = [f"eco_cell {instance} {cell['type']}"]
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] == "output":
                if bits[0] not in nets:
                    nets[bits[0]] = f"{prefix}_net_{counter['net']}"
                    counter["net"] += 1
                body.append(f"eco_pin {instance} {pin} {{net {nets[bits[0]]}}}")
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] == "input":
                body.append(f"eco_pin {instance} {pin} {source_of(bits[0])}")
        lines.extend(body)

    header = [
        f"# Generated by flow/eco_patch.py for the {arguments.revision} ECO",
        f"# from {arguments.after} against {arguments.before}",
        "",
    ]

    registers = []
    for key in added:
        name = after.registers[key]
        cell = after.cells[name]
        clock = clock_root(after, cell["connections"].get("CLK", [None])[0])
        registers.append(f"eco_register {{{name}}} {cell['type']} {clock}")

    drives = []
    for point in changed:
        if point[0] == "port":
            drives.append(f"eco_drive_port {{{point[1]}}} {source_of(new_points[point])}")
        else:
            drives.append(f"eco_drive {{{point[1]}}} {point[2]} {source_of(new_points[point])}")

    report = [f"# changed endpoints: {len(changed)}"]
    report += [f"#   {' '.join(point[1:])}" for point in changed]
    report += [f"# new registers: {len(added)}"]
    report += [f"#   {key}" for key in added]
    report += [f"# cells copied: {len(cells)}", ""]

    with open(arguments.out, "w") as channel:
        channel.write("\n".join(header + report + ["# new registers"] + registers +
                                ["", "# cone cells"] + lines +
                                ["", "# register and port inputs"] + drives) + "\n")
    print(f"eco_patch: {len(changed)} endpoints changed, {len(added)} registers added, "
          f"{len(cells)} cells copied, {len(existing)} reusable nets, edits in {arguments.out}")
    for point in changed:
        print(f"eco_patch: changed {' '.join(point[1:])}")


def clock_root(netlist, bit):
    """The port or clock gate behind a clock pin, through buffers and inverters"""
    while bit is not None:
        source = netlist.driver.get(bit)
        if source is None:
            break
        if source[0] == "port":
            return f"{{port {source[1]}}}"
        cell = netlist.cells[source[1]]
        if SEQUENTIAL.match(cell["type"]):
            return f"{{gate {{{source[1]}}}}}"
        if BUFFER.match(cell["type"]) or cell["type"].startswith("sg13g2_inv_"):
            bit = cell["connections"]["A"][0]
            continue
        break
    sys.exit("eco_patch: a new register's clock has no port or clock gate behind it")


if __name__ == "__main__":
    main()

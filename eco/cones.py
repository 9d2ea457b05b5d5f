#!/usr/bin/env python3
"""Functional ECO patch by register cones

Compares the fan-in cone of every register, clock gate, macro input and output
port of a new synthesized netlist with the routed base netlist, and writes the
Tcl edits that bring the changed cones into the base database.
"""

import argparse
import json
import gzip
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")
TRANSPARENT = re.compile(r"^(BUF|HB\d)")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)\d")
CLOCK_PINS = {"CLK"}
SCAN_PINS = {"SI", "SE"}


def fail(message):
    print(f"cones: FAIL, {message}")
    sys.exit(1)


# Read pin directions from the LEF views
def read_lef(paths):
    directions = {}
    macro = None
    pin = None
    for path in paths:
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def family(master):
    name = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return re.sub(r"x(p?\d+)+f?$", "", name)


# Spell a name as the database does: an escaped identifier keeps its brackets
# escaped, a bit of a plain bus does not
def clean(name):
    name = name.strip()
    match = re.match(r"^\\(\S+)\s*(\[\d+\])?$", name)
    if match:
        return re.sub(r"([\[\]])", r"\\\1", match.group(1)) + (match.group(2) or "")
    return re.sub(r"\s+", "", name)


# Parse a structural netlist into ports, instances and their pins
class Netlist:
    def __init__(self, path, directions):
        self.directions = directions
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.aliases = {}
        with open(path) as file:
            text = file.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            self.parse(statement)
        self.index()

    @staticmethod
    def statements(body):
        current = []
        escaped = False
        for char in body:
            if escaped:
                current.append(char)
                if char.isspace():
                    escaped = False
                continue
            if char == "\\":
                escaped = True
                current.append(char)
            elif char == ";":
                yield "".join(current).strip()
                current = []
            else:
                current.append(char)

    @staticmethod
    def bits(declaration):
        match = re.match(r"^(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", declaration, re.S)
        if not match:
            return None, []
        kind = match.group(1)
        names = [clean(name) for name in match.group(5).split(",")]
        if match.group(2) is None:
            return kind, names
        high, low = int(match.group(3)), int(match.group(4))
        step = -1 if high >= low else 1
        return kind, [f"{name}[{index}]" for name in names for index in range(high, low + step, step)]

    def expand(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            parts = self.split_top(expression[1:-1])
            return [bit for part in parts for bit in self.expand(part)]
        if re.fullmatch(r"\d+'[bB][01xz]+", expression):
            return [f"1'b{value}" for value in expression.split("'")[1][1:]]
        return [clean(expression)]

    @staticmethod
    def split_top(text):
        parts, depth, current, escaped = [], 0, [], False
        for char in text:
            if escaped:
                current.append(char)
                if char.isspace():
                    escaped = False
                continue
            if char == "\\":
                escaped = True
            elif char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            elif char == "," and depth == 0:
                parts.append("".join(current))
                current = []
                continue
            current.append(char)
        parts.append("".join(current))
        return parts

    def parse(self, statement):
        if not statement:
            return
        first = statement.split(None, 1)[0]
        if first in ("input", "output", "wire", "inout"):
            kind, names = self.bits(statement)
            if kind == "input":
                self.inputs.update(names)
            elif kind == "output":
                self.outputs.update(names)
            return
        if first == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            for target, source in zip(self.expand(left), self.expand(right)):
                self.aliases[target] = source
            return
        match = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"cannot parse: {statement[:120]}")
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections, re.S):
            if not expression.strip():
                continue
            nets = self.expand(expression)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for position, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - position}]"] = net
        self.instances[name] = (master, pins)

    def direction(self, master, pin):
        pins = self.directions.get(master)
        if pins is None:
            fail(f"no LEF view of {master}")
        base = pin.split("[")[0]
        if pin in pins:
            return pins[pin]
        if base in pins:
            return pins[base]
        fail(f"{master} has no pin {pin}")

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 64:
            net = self.aliases[net]
            seen += 1
        return net

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                if self.direction(master, pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.outputs:
            net = self.resolve(port)
            self.loads.setdefault(net, []).append((None, port))

    def kind(self, master):
        if self.directions.get(master) is not None and not re.search(r"_ASAP7_75t_", master):
            return "macro"
        if SEQUENTIAL.match(master):
            return "sequential"
        if TIE.match(master):
            return "tie"
        return "logic"


# Number cone shapes, so that equal cones of either netlist get equal numbers
class Table:
    def __init__(self):
        self.numbers = {}
        self.inverted = {}

    def intern(self, key):
        if key not in self.numbers:
            self.numbers[key] = len(self.numbers)
            if key[0] == "INV":
                self.inverted[self.numbers[key]] = key[1]
        return self.numbers[key]


# Give every net a structural signature, blind to buffers, drive strength,
# threshold flavour, inverter pairs and the order of symmetric pins
class Signatures:
    def __init__(self, netlist, table):
        self.netlist = netlist
        self.table = table
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            waiting = self.inputs_waiting(current)
            if waiting:
                stack.extend(waiting)
                continue
            self.memo[current] = self.compute(current)
            stack.pop()
        return self.memo[net]

    def inputs_waiting(self, net):
        netlist = self.netlist
        if net.startswith("1'b") or net not in netlist.driver:
            return []
        name, _ = netlist.driver[net]
        master, pins = netlist.instances[name]
        if netlist.kind(master) != "logic":
            return []
        return [value for pin, value in pins.items()
                if netlist.direction(master, pin) != "OUTPUT" and value not in self.memo]

    def compute(self, net):
        netlist = self.netlist
        intern = self.table.intern
        if net.startswith("1'b"):
            return intern(("const", net))
        if net not in netlist.driver:
            if net in netlist.inputs:
                return intern(("port", net))
            return intern(("undriven", net))
        name, pin = netlist.driver[net]
        master, pins = netlist.instances[name]
        kind = netlist.kind(master)
        if kind == "sequential":
            return intern(("register", name))
        if kind == "macro":
            return intern(("macro", name, pin))
        if kind == "tie":
            return intern(("const", family(master)))
        cell = family(master)
        inputs = {key: self.memo[value] for key, value in pins.items() if netlist.direction(master, key) != "OUTPUT"}
        if TRANSPARENT.match(cell) and len(inputs) == 1:
            return next(iter(inputs.values()))
        if cell == "INV" and len(inputs) == 1:
            source = next(iter(inputs.values()))
            if source in self.table.inverted:
                return self.table.inverted[source]
            return intern(("INV", source))
        groups = {}
        for key, value in inputs.items():
            group = "all" if SYMMETRIC.match(cell) else re.sub(r"\d+$", "", key)
            groups.setdefault(group, []).append(value)
        canonical = tuple(sorted((group, tuple(sorted(values))) for group, values in groups.items()))
        return intern((cell, pin, canonical))


# List the endpoints of a netlist: data pins of registers, clock-gate enables,
# macro inputs and output ports
def endpoints(netlist, signatures, skip_scan):
    found = {}
    for name, (master, pins) in netlist.instances.items():
        kind = netlist.kind(master)
        if kind not in ("sequential", "macro"):
            continue
        for pin, net in pins.items():
            if netlist.direction(master, pin) == "OUTPUT" or pin in CLOCK_PINS:
                continue
            if kind == "macro" and re.match(r"^(clk|wclk|rclk)$", pin):
                continue
            if skip_scan and pin in SCAN_PINS and kind == "sequential" and not master.startswith("ICG"):
                continue
            found[(name, pin)] = signatures.of(net)
    for port in netlist.outputs:
        if port.startswith("scan_out"):
            continue
        found[(None, port)] = signatures.of(netlist.resolve(port))
    return found


# Read each cell's output functions from Liberty
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as file:
            cell = None
            pin = None
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if match and cell and pin:
                    expression = match.group(1)
                    expression = re.sub(r"!", " ~", expression).replace("*", "&").replace("+", "|")
                    functions[cell][pin] = compile(expression.strip(), f"{cell}/{pin}", "eval")
    return functions


# Simulate both netlists from the same random values at their registers,
# ports and macro outputs, so that a net's values name its function
class Simulator:
    def __init__(self, functions, width):
        self.functions = functions
        self.random = __import__("random").Random(1)
        self.width = width
        self.mask = (1 << width) - 1
        self.leaves = {}

    # Draw the first half of each leaf's bits fair and the second half in
    # blocks of 256 with a one-probability that changes from block to block,
    # so that wide AND and OR cones, which fair bits hold at one value, are
    # exercised both ways as well
    BIASES = (0.1, 0.9, 0.02, 0.98, 0.005, 0.995)

    def leaf_value(self, key):
        if key not in self.leaves:
            half = self.width // 2
            value = self.random.getrandbits(half)
            for block in range(half // 256):
                bias = self.BIASES[self.random.randrange(len(self.BIASES))]
                bits = 0
                for position in range(256):
                    if self.random.random() < bias:
                        bits |= 1 << position
                value |= bits << (half + 256 * block)
            self.leaves[key] = value
        return self.leaves[key]

    def evaluate(self, netlist, values, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                values[current] = self.mask if current == "1'b1" else 0
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                values[current] = self.leaf_value(("port", current))
                stack.pop()
                continue
            name, pin = driver
            master, pins = netlist.instances[name]
            kind = netlist.kind(master)
            if kind == "sequential" or kind == "macro":
                values[current] = self.leaf_value((kind, name, pin))
                stack.pop()
                continue
            inputs = {key: value for key, value in pins.items() if netlist.direction(master, key) != "OUTPUT"}
            waiting = [value for value in inputs.values() if value not in values]
            if waiting:
                stack.extend(waiting)
                continue
            if master not in self.functions or pin not in self.functions[master]:
                fail(f"no Liberty function for {master}/{pin}")
            scope = {key: values[value] for key, value in inputs.items()}
            values[current] = eval(self.functions[master][pin], {}, scope) & self.mask
            stack.pop()
        return values[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist written from the base database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="edits to write")
    parser.add_argument("--json", required=True, help="summary to write")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files that give the cells' functions")
    parser.add_argument("--vectors", type=int, default=16384, help="random vectors for the cones that differ in structure")
    args = parser.parse_args()

    sys.setrecursionlimit(100000)
    directions = read_lef(args.lef)
    print("cones: reading the base netlist")
    base = Netlist(args.base, directions)
    print("cones: reading the new netlist")
    new = Netlist(args.new, directions)

    # Sign both netlists in one table, so equal cones get equal numbers
    print("cones: signing the cones")
    table = Table()
    base_signatures = Signatures(base, table)
    new_signatures = Signatures(new, table)
    base_points = endpoints(base, base_signatures, skip_scan=True)
    new_points = endpoints(new, new_signatures, skip_scan=True)

    # Register names of the synthesized netlist hold in the base database
    different = sorted((point for point, signature in new_points.items()
                        if point in base_points and base_points[point] != signature), key=repr)
    # A cone that reads a register that the base lacks has changed, whatever
    # random values say: a clock-gate enable is mostly a wide OR, which they
    # hold at one in both netlists
    def reaches_new_register(net):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current.startswith("1'b") or current not in new.driver:
                continue
            seen.add(current)
            cell, _ = new.driver[current]
            master, pins = new.instances[cell]
            kind = new.kind(master)
            if kind == "sequential":
                if cell not in base.instances:
                    return True
                continue
            if kind == "logic":
                stack.extend(value for key, value in pins.items() if new.direction(master, key) != "OUTPUT")
        return False

    print(f"cones: {len(different)} endpoints differ in structure")
    simulator = Simulator(read_functions(args.lib), args.vectors)
    base_values = {}
    new_values = {}
    changed = []
    for name, pin in different:
        if name is None:
            base_net, new_net = base.resolve(pin), new.resolve(pin)
        else:
            base_net, new_net = base.instances[name][1][pin], new.instances[name][1][pin]
        if reaches_new_register(new_net) or \
                simulator.evaluate(base, base_values, base_net) != simulator.evaluate(new, new_values, new_net):
            changed.append((name, pin))
    print(f"cones: {len(different) - len(changed)} of them agree over {args.vectors} random vectors and keep "
          f"their base logic, {len(changed)} changed")
    added = sorted((point for point in new_points if point not in base_points), key=repr)
    removed = sorted((point for point in base_points if point not in new_points and point[0] is not None
                      and base.kind(base.instances[point[0]][0]) == "sequential"
                      and not point[0].startswith(("scan_lockup",))
                      and point[0] not in new.instances), key=repr)
    print(f"cones: {len(new_points)} endpoints, {len(changed)} changed, {len(added)} new, {len(removed)} gone")
    for point in changed + added:
        print(f"cones:   {'changed' if point in changed else 'new'} {point[0]}/{point[1]}")
    for point in removed:
        print(f"cones:   gone {point[0]}/{point[1]}")
    if removed:
        fail("registers of the base are missing from the new netlist; the ECO stage does not remove registers")

    # Map every base signature to one base net, preferring a net driven by logic
    base_net = {}
    for net in sorted(base.driver):
        signature = base_signatures.memo.get(net)
        if signature is None:
            continue
        name, _ = base.driver[net]
        buffered = TRANSPARENT.match(family(base.instances[name][0])) is not None
        if signature not in base_net or (base_net[signature][1] and not buffered):
            base_net[signature] = (net, buffered)
    for port in base.inputs:
        signature = base_signatures.memo.get(port)
        if signature is not None:
            base_net[signature] = (port, False)

    # Map the simulated values of every base net to one net, so that logic
    # that synthesis only restructured is taken from the base
    base_function = {}
    for net in sorted(base.driver):
        name, _ = base.driver[net]
        master = base.instances[name][0]
        if base.kind(master) != "logic" or master.startswith("TIE"):
            continue
        value = simulator.evaluate(base, base_values, net)
        if value in (0, simulator.mask):
            continue
        buffered = TRANSPARENT.match(family(master)) is not None
        if value not in base_function or (base_function[value][1] and not buffered):
            base_function[value] = (net, buffered)

    # Copy each changed cone, reusing every net whose cone the base already has
    new_cells = {}
    new_nets = {}
    connections = []

    def net_for(net):
        if net.startswith("1'b"):
            fail(f"constant {net} in a cone; synthesis should have tied it")
        signature = new_signatures.of(net)
        driver = new.driver.get(net)
        if driver is not None:
            master = new.instances[driver[0]][0]
            kind = new.kind(master)
        else:
            kind = "port"
        if kind == "sequential" and driver[0] in base.instances:
            return ("base", base_register_output(driver[0], driver[1]))
        if signature in base_net and kind != "sequential":
            return ("base", base_net[signature][0])
        if kind == "logic":
            value = simulator.evaluate(new, new_values, net)
            if value in base_function:
                return ("base", base_function[value][0])
        if kind == "port":
            fail(f"input {net} of the new netlist is not in the base")
        if net not in new_nets:
            new_nets[net] = f"{args.prefix}net_{len(new_nets)}"
            copy_cell(driver[0])
        return ("new", new_nets[net])

    def base_register_output(name, pin):
        master, pins = base.instances[name]
        for base_pin, net in pins.items():
            if base.direction(master, base_pin) == "OUTPUT" and base_pin == pin:
                return net
        fail(f"base register {name} has no output {pin}")

    # A clock from a new gate is that gate's output. A clock from a cell of the
    # base is taken from the tree below that cell where the stage places it.
    def clock_for(net):
        driver = new.driver.get(net)
        if driver is None:
            fail(f"clock net {net} has no driver")
        name, pin = driver
        if name in base.instances:
            return ("clock", f"{name}/{pin}")
        copy_cell(name)
        return ("new", new_nets[net])

    def copy_cell(name):
        if name in new_cells:
            return
        master, pins = new.instances[name]
        kind = new.kind(master)
        instance = name if kind == "sequential" else f"{args.prefix}cell_{len(new_cells)}"
        new_cells[name] = (instance, master, kind)
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == "OUTPUT":
                if net not in new_nets:
                    new_nets[net] = f"{args.prefix}net_{len(new_nets)}"
                connections.append((instance, pin, "new", new_nets[net]))
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == "OUTPUT":
                continue
            elif kind == "sequential" and pin in CLOCK_PINS:
                connections.append((instance, pin, *clock_for(net)))
            else:
                where, target = net_for(net)
                connections.append((instance, pin, where, target))

    reconnect = []
    for name, pin in changed:
        if name is None:
            fail(f"output port {pin} changed; the ECO stage keeps ports")
        master, pins = new.instances[name]
        where, target = net_for(pins[pin])
        reconnect.append((name, pin, where, target))
    for name, pin in added:
        if name is None:
            fail(f"new output port {pin}")
        copy_cell(name)

    # Find the base cells that the reconnections leave without loads
    dead = []
    dead_nets = []
    load_count = {net: len(loads) for net, loads in base.loads.items()}
    pending = []
    reused = {target for _, _, where, target in connections + reconnect if where == "base"}
    for name, pin, _, _ in reconnect:
        pending.append(base.instances[name][1][pin])
    while pending:
        net = pending.pop()
        load_count[net] = load_count.get(net, 1) - 1
        if load_count[net] > 0 or net in reused or net not in base.driver:
            continue
        driver, _ = base.driver[net]
        master, pins = base.instances[driver]
        if base.kind(master) not in ("logic", "tie") or driver in dead:
            continue
        outputs = [value for key, value in pins.items() if base.direction(master, key) == "OUTPUT"]
        if any(load_count.get(value, 0) > 0 for value in outputs if value != net):
            continue
        dead.append(driver)
        dead_nets.extend(outputs)
        for key, value in pins.items():
            if base.direction(master, key) != "OUTPUT":
                pending.append(value)

    # Write the edits
    with open(args.tcl, "w") as file:
        file.write("# Generated by eco/cones.py from the base and the new netlist; do not edit\n")
        for net in sorted(new_nets.values(), key=lambda value: int(value.rsplit("_", 1)[1])):
            file.write(f"eco_net {{{net}}}\n")
        for name, (instance, master, kind) in sorted(new_cells.items(), key=lambda item: item[1][0]):
            file.write(f"eco_cell {{{instance}}} {master} {kind}\n")
        for instance, pin, where, target in connections:
            file.write(f"eco_connect {{{instance}}} {pin} {where} {{{target}}}\n")
        for name, pin, where, target in reconnect:
            file.write(f"eco_reconnect {{{name}}} {pin} {where} {{{target}}}\n")
        for name in dead:
            file.write(f"eco_remove {{{name}}}\n")

    summary = {
        "endpoints": len(new_points),
        "changed": [f"{name}/{pin}" for name, pin in changed],
        "added": [f"{name}/{pin}" for name, pin in added],
        "cells_added": len(new_cells),
        "registers_added": sorted(instance for instance, master, kind in new_cells.values() if kind == "sequential"),
        "cells_removed": len(dead),
        "removed": dead,
        "nets_added": len(new_nets),
    }
    with open(args.json, "w") as file:
        json.dump(summary, file, indent=1)
    print(f"cones: {len(new_cells)} cells to add ({len(summary['registers_added'])} registers and clock gates), "
          f"{len(dead)} base cells left dead, {len(reconnect)} pins reconnected")
    print("cones: PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Functional patch of a routed database from the netlist of the patched RTL."""

import argparse
import fnmatch
import gzip
import hashlib
import re
import sys
from collections import defaultdict

import numpy

PATTERN_WORDS = 1024
ONES = numpy.uint64(0xFFFFFFFFFFFFFFFF)


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.functions = {}
        self.directions = {}
        self.state = None
        self.next_state = None
        self.clock_gate = False


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        ff = None
        with opener(path, "rt") as handle:
            for line in handle:
                line = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    name = match.group(1)
                    cell = Cell(name) if name in wanted and name not in cells else None
                    if cell:
                        cells[name] = cell
                    pin = ff = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)', line)
                if match:
                    ff = match.groups()
                    cell.state = ff
                    continue
                match = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                if not match:
                    continue
                key, value = match.groups()
                if key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif key == "direction" and pin:
                    cell.directions[pin] = value.strip()
                elif key == "function" and pin:
                    cell.functions[pin] = value.strip()
                elif key == "next_state" and ff:
                    cell.next_state = value.strip()
    return cells


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "ONES", expression)
    expression = re.sub(r"\b0\b", "ZERO", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"ONES", "ZERO"})
    code = compile(expression.strip(), text, "eval")
    return names, code


# DESIGN
class Design:
    def __init__(self, path):
        self.ports = {}
        self.insts = {}
        self.driver = {}
        self.loads = defaultdict(list)
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "port":
                    _, name, direction, net = fields
                    self.ports[name] = (direction, net)
                    if net == "-":
                        continue
                    if direction == "INPUT":
                        self.driver[net] = ("port", name)
                    else:
                        self.loads[net].append(("port", name))
                elif fields[0] == "inst":
                    _, name, master, status, x, y, pins = fields
                    connections = {}
                    words = pins.split()
                    for index in range(0, len(words), 3):
                        pin, direction, net = words[index:index + 3]
                        connections[pin] = (direction, net)
                        if direction == "OUTPUT":
                            self.driver[net] = (name, pin)
                        else:
                            self.loads[net].append((name, pin))
                    self.insts[name] = {"master": master, "status": status, "x": int(x), "y": int(y),
                                        "pins": connections}

    def net_of(self, inst, pin):
        connection = self.insts[inst]["pins"].get(pin)
        return connection[1] if connection else None


# SIMULATION
class Simulator:
    """Random patterns on ports, register states and macro outputs, shared by name across designs."""

    def __init__(self, cells, constants, seed):
        self.cells = cells
        self.constants = constants
        self.seed = seed
        self.leaf_values = {}
        self.compiled = {}
        self.polarities = {}

    def leaf(self, key):
        if key not in self.leaf_values:
            digest = hashlib.sha256(repr((self.seed, key)).encode()).digest()
            generator = numpy.random.default_rng(int.from_bytes(digest[:8], "little"))
            self.leaf_values[key] = generator.integers(0, 2 ** 64, PATTERN_WORDS, dtype=numpy.uint64)
        return self.leaf_values[key]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.cells[master].functions[pin])
        return self.compiled[key]

    def polarity(self, master):
        """1 if the cell's first state variable holds D, 0 if it holds its inverse."""
        if master in self.polarities:
            return self.polarities[master]
        cell = self.cells[master]
        names, code = compile_function(cell.next_state)
        values = {name: numpy.zeros(1, dtype=numpy.uint64) for name in names}
        values["D"] = numpy.array([ONES])
        result = eval(code, {"ONES": ONES, "ZERO": numpy.uint64(0)}, values)
        self.polarities[master] = 1 if result[0] == ONES else 0
        return self.polarities[master]

    def run(self, design):
        values = {}
        zero = numpy.zeros(PATTERN_WORDS, dtype=numpy.uint64)
        ones = numpy.full(PATTERN_WORDS, ONES, dtype=numpy.uint64)
        sys.setrecursionlimit(100000)

        def value(net):
            if net in values:
                return values[net]
            driver = design.driver.get(net)
            if driver is None:
                result = zero
            elif driver[0] == "port":
                name = driver[1]
                if name in self.constants:
                    result = ones if self.constants[name] else zero
                else:
                    result = self.leaf(("port", name))
            else:
                inst, pin = driver
                master = design.insts[inst]["master"]
                cell = self.cells.get(master)
                if cell is None or cell.clock_gate:
                    result = self.leaf(("macro", inst, pin))
                elif cell.state:
                    stored = self.leaf(("register", inst))
                    if not self.polarity(master):
                        stored = ~stored
                    names, code = self.function(master, pin)
                    scope = {cell.state[0]: stored, cell.state[1]: ~stored}
                    result = eval(code, {"ONES": ones, "ZERO": zero}, scope)
                else:
                    names, code = self.function(master, pin)
                    scope = {}
                    for name in names:
                        input_net = design.net_of(inst, name)
                        scope[name] = value(input_net) if input_net else zero
                    result = eval(code, {"ONES": ones, "ZERO": zero}, scope)
            values[net] = result
            return result

        return value


def clock_path(design, cells, inst):
    """The clock port and the clock gates between it and a register's clock pin."""
    gates = []
    net = design.net_of(inst, "CLK")
    while True:
        driver = design.driver.get(net)
        if driver is None:
            return None, gates
        if driver[0] == "port":
            return driver[1], gates
        source, pin = driver
        cell = cells.get(design.insts[source]["master"])
        if cell is None:
            return None, gates
        if cell.clock_gate:
            gates.append(source)
            net = design.net_of(source, "CLK")
            continue
        inputs = [name for name, direction in cell.directions.items() if direction == "input"]
        if len(inputs) != 1:
            return None, gates
        net = design.net_of(source, inputs[0])


# ENDPOINTS
def register_next(design, cells, simulate, inst):
    """The next stored value of a register, as a signature, with its clock port and enable."""
    master = design.insts[inst]["master"]
    data = simulate(design.net_of(inst, "D"))
    port, gates = clock_path(design, cells, inst)
    enable = numpy.full(PATTERN_WORDS, ONES, dtype=numpy.uint64)
    for gate in gates:
        gate_enable = simulate(design.net_of(gate, "ENA"))
        test_net = design.net_of(gate, "SE")
        if test_net:
            gate_enable = gate_enable | simulate(test_net)
        enable = enable & gate_enable
    return port, data, enable


def registers(design, cells):
    return sorted(name for name, inst in design.insts.items()
                  if inst["master"] in cells and cells[inst["master"]].state)


def compare(start, patched, cells, simulator, skip_ports):
    simulate_start = simulator.run(start)
    simulate_patched = simulator.run(patched)
    changed = []
    start_registers = set(registers(start, cells))
    for name in registers(patched, cells):
        port, data, enable = register_next(patched, cells, simulate_patched, name)
        if name not in start_registers:
            changed.append((name, "new"))
            continue
        start_port, start_data, start_enable = register_next(start, cells, simulate_start, name)
        stored = simulator.leaf(("register", name))
        next_patched = (enable & data) | (~enable & stored)
        next_start = (start_enable & start_data) | (~start_enable & stored)
        if port != start_port:
            changed.append((name, "clock"))
        elif not numpy.array_equal(enable, start_enable):
            changed.append((name, "enable"))
        elif not numpy.array_equal(next_patched, next_start):
            changed.append((name, "data"))
    missing = sorted(start_registers - set(registers(patched, cells)))

    # Macro inputs and output ports must keep their functions: the patch changes registers only.
    other = []
    for name, inst in patched.insts.items():
        if inst["master"] in cells:
            continue
        for pin, (direction, net) in inst["pins"].items():
            if direction != "INPUT" or name not in start.insts:
                continue
            start_net = start.net_of(name, pin)
            if start_net and not numpy.array_equal(simulate_patched(net), simulate_start(start_net)):
                other.append("macro input %s/%s" % (name, pin))
    for name, (direction, net) in patched.ports.items():
        if direction != "OUTPUT" or any(fnmatch.fnmatch(name, skip) for skip in skip_ports):
            continue
        start_net = start.ports[name][1]
        if not numpy.array_equal(simulate_patched(net), simulate_start(start_net)):
            other.append("output port %s" % name)
    return changed, missing, other


# CONE COPY
class Patch:
    def __init__(self, start, patched, cells, simulator, prefix):
        self.start = start
        self.patched = patched
        self.cells = cells
        self.simulator = simulator
        self.prefix = prefix
        self.net_map = {}
        self.new_cells = []
        self.new_registers = {}
        self.new_nets = set()
        self.reconnect = []
        self.count = 0

    def fresh(self, kind):
        self.count += 1
        return "%s_%s_%d" % (self.prefix, kind, self.count)

    def input_port_net(self, name):
        """The net behind an input port's buffer, if the port drives one buffer alone."""
        net = self.start.ports[name][1]
        loads = self.start.loads.get(net, [])
        if len(loads) == 1 and loads[0][0] != "port":
            inst, pin = loads[0]
            cell = self.cells.get(self.start.insts[inst]["master"])
            if cell and not cell.state and not cell.clock_gate and list(cell.functions.values()) == ["A"]:
                output = [p for p, (d, n) in self.start.insts[inst]["pins"].items() if d == "OUTPUT"]
                return self.start.net_of(inst, output[0])
        return net

    def map_net(self, net):
        if net in self.net_map:
            return self.net_map[net]
        driver = self.patched.driver.get(net)
        if driver is None:
            raise SystemExit("cone copy: net %s of the patched netlist has no driver" % net)
        if driver[0] == "port":
            result = self.input_port_net(driver[1])
        else:
            inst, pin = driver
            master = self.patched.insts[inst]["master"]
            cell = self.cells.get(master)
            if cell is None or cell.clock_gate:
                if inst not in self.start.insts:
                    raise SystemExit("cone copy: macro %s is not in the database" % inst)
                result = self.start.net_of(inst, pin)
            elif cell.state:
                result = self.register_output(inst, pin)
            else:
                result = self.copy_gate(inst)[pin]
        self.net_map[net] = result
        return result

    def register_output(self, inst, pin):
        if inst in self.new_registers:
            return self.new_registers[inst]["pins"][pin]
        start_inst = self.start.insts.get(inst)
        if start_inst is None:
            raise SystemExit("cone copy: register %s is neither in the database nor new" % inst)
        patched_master = self.patched.insts[inst]["master"]
        start_master = start_inst["master"]
        patched_function = self.cells[patched_master].functions[pin]
        same = (self.simulator.polarity(patched_master) == self.simulator.polarity(start_master))
        for start_pin, (direction, net) in start_inst["pins"].items():
            if direction != "OUTPUT":
                continue
            function = self.cells[start_master].functions[start_pin]
            if (function == patched_function) == same:
                return net
        raise SystemExit("cone copy: register %s has no output of the polarity of %s" % (inst, pin))

    def copy_gate(self, inst):
        source = self.patched.insts[inst]
        name = self.fresh("cell")
        pins = {}
        outputs = {}
        for pin, (direction, net) in source["pins"].items():
            if direction == "OUTPUT":
                new_net = self.fresh("net")
                self.new_nets.add(new_net)
                outputs[pin] = new_net
                pins[pin] = new_net
        self.new_cells.append({"name": name, "master": source["master"], "pins": pins, "source": inst,
                               "outputs": set(outputs)})
        for pin, (direction, net) in source["pins"].items():
            if direction != "OUTPUT":
                pins[pin] = self.map_net(net)
        return outputs

    def add_register(self, inst):
        source = self.patched.insts[inst]
        pins = {}
        for pin, (direction, net) in source["pins"].items():
            if direction == "OUTPUT":
                new_net = self.fresh("net")
                self.new_nets.add(new_net)
                pins[pin] = new_net
        self.new_registers[inst] = {"master": source["master"], "pins": pins}

    def connect_data(self, inst):
        net = self.map_net(self.patched.net_of(inst, "D"))
        self.reconnect.append((inst, "D", net))


def sweep(start, cells, patch):
    """Cells of the database that drive nothing once the patch is in, repeated to a fixed point."""
    loads = defaultdict(set)
    for net, entries in start.loads.items():
        for entry in entries:
            loads[net].add(entry)
    for inst, pin, net in patch.reconnect:
        old = start.net_of(inst, pin) if inst in start.insts else None
        if old:
            loads[old].discard((inst, pin))
    for cell in patch.new_cells:
        for pin, net in cell["pins"].items():
            if pin not in cell["outputs"]:
                loads[net].add((cell["name"], pin))
    for inst, pin, net in patch.reconnect:
        loads[net].add((inst, pin))
    removed = set()
    changed = True
    while changed:
        changed = False
        for name, inst in start.insts.items():
            if name in removed:
                continue
            cell = cells.get(inst["master"])
            if cell is None or cell.state:
                continue
            outputs = [net for pin, (direction, net) in inst["pins"].items() if direction == "OUTPUT"]
            if not outputs:
                continue
            if any(loads.get(net) for net in outputs):
                continue
            removed.add(name)
            changed = True
            for pin, (direction, net) in inst["pins"].items():
                if direction != "OUTPUT":
                    loads[net].discard((name, pin))
    return sorted(removed)


# OUTPUT
def tcl_name(name):
    return "{" + name + "}"


def write_tcl(path, patch, removed, start):
    lines = ["set eco_block [ord::get_db_block]", "set eco_db [ord::get_db]", ""]
    lines.append("# NETS")
    for net in sorted(patch.new_nets):
        lines.append("odb::dbNet_create $eco_block %s" % tcl_name(net))
    lines.append("")
    lines.append("# NEW REGISTERS")
    for name, register in sorted(patch.new_registers.items()):
        lines.append("eco_add_register %s %s {%s}" % (tcl_name(name), register["master"],
                     " ".join("%s %s" % (pin, tcl_name(net)) for pin, net in sorted(register["pins"].items()))))
    lines.append("")
    lines.append("# CONE CELLS")
    for cell in patch.new_cells:
        lines.append("eco_add_cell %s %s {%s}" % (cell["name"], cell["master"],
                     " ".join("%s %s" % (pin, tcl_name(net)) for pin, net in sorted(cell["pins"].items()))))
    lines.append("")
    lines.append("# REGISTER DATA INPUTS")
    for inst, pin, net in patch.reconnect:
        lines.append("eco_reconnect %s %s %s" % (tcl_name(inst), pin, tcl_name(net)))
    lines.append("")
    lines.append("# CELLS THAT DRIVE NOTHING")
    for name in removed:
        lines.append("eco_remove_cell %s" % tcl_name(name))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[])
    parser.add_argument("--skip-port", nargs="*", default=[])
    parser.add_argument("--tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    start = Design(arguments.start)
    patched = Design(arguments.patched)
    masters = {inst["master"] for design in (start, patched) for inst in design.insts.values()}
    cells = read_liberty(arguments.libs, masters)
    constants = {}
    for pair in arguments.constant:
        name, value = pair.split("=")
        constants[name] = int(value)
    simulator = Simulator(cells, constants, arguments.seed)

    changed, missing, other = compare(start, patched, cells, simulator, arguments.skip_port)
    if missing or other:
        for name in missing:
            print("FAIL: register %s of the database is not in the patched netlist" % name)
        for item in other:
            print("FAIL: %s changes, and the patch handles registers only" % item)
        sys.exit(1)
    for name, reason in changed:
        if reason == "clock" or reason == "enable":
            print("FAIL: register %s changes its clock or clock gate, which the patch does not handle" % name)
            sys.exit(1)

    patch = Patch(start, patched, cells, simulator, arguments.prefix)
    for name, reason in changed:
        if reason == "new":
            patch.add_register(name)
    for name, reason in changed:
        patch.connect_data(name)
    removed = sweep(start, cells, patch)

    lines = ["changed registers %d" % len(changed)]
    for name, reason in changed:
        lines.append("  %-50s %s" % (name, reason))
    lines.append("cone cells %d" % len(patch.new_cells))
    lines.append("new registers %d" % len(patch.new_registers))
    lines.append("cells added %d" % (len(patch.new_cells) + len(patch.new_registers)))
    lines.append("cells removed %d" % len(removed))
    lines.append("patterns %d" % (64 * PATTERN_WORDS))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:1] + lines[-5:]))
    if arguments.tcl:
        write_tcl(arguments.tcl, patch, removed, start)


if __name__ == "__main__":
    main()

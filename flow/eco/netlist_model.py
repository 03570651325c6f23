"""Netlists from the dumps, their cells from Liberty, and random simulation of their registers' next states."""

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

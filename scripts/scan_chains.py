#!/usr/bin/env python3

import argparse
import re
import sys

# CELL CLASSES
# Scan flops shift SI to QN inverted. Buffers, delay cells and inverters pass a chain on.
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
PLAIN_STORAGE = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}:;,.#=])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name: (direction, bits)
        self.ranges = {}         # declared name: bits, most significant first
        self.instances = {}      # name: (master, {pin bit: net})
        self.assigns = []        # (target net, source net)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            snippet = text[position:position + 40].split("\n")[0]
            raise NetlistError(f"{path}:{line}: unparsed text: {snippet}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment", "attribute"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        at = self.index + offset
        return self.tokens[at] if at < len(self.tokens) else ("end", "", -1)

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            wanted = value if value is not None else kind
            raise NetlistError(f"{self.path}:{token[2]}: expected {wanted}, found '{token[1]}'")
        self.index += 1
        return token

    def fail(self, message):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {message}")

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.fail(f"unparsed statement '{self.peek()[1]}' outside a module")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        self.take("module")
        module = Module(self.take(kind="name")[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.take(kind="name")
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            token = self.peek()
            if token[0] == "end":
                self.fail(f"module {module.name} has no endmodule")
            if token[1] in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif token[1] == "assign":
                self.assign(module)
            elif token[0] == "name" and (self.peek(1)[0] == "name" or self.peek(1)[1] == "#"):
                self.instance(module)
            else:
                self.fail(f"unparsed statement '{token[1]}' in module {module.name}")
        self.take("endmodule")
        return module

    def range(self):
        self.take("[")
        high = int(self.take(kind="number")[1])
        self.take(":")
        low = int(self.take(kind="number")[1])
        self.take("]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def declaration(self, module):
        kind = self.take()[1]
        indices = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take(kind="name")[1]
            bits = [f"{name}[{index}]" for index in indices] if indices is not None else [name]
            module.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                module.ports[name] = (kind, bits)
            if self.peek()[1] == ";":
                break
            self.take(",")
        self.take(";")

    def expression(self, module):
        """The bits of a connection, most significant first."""
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == "}":
                    break
                self.take(",")
            self.take("}")
            return bits
        if token[0] in ("constant", "number"):
            self.take()
            return expand_constant(token[1])
        name = self.take(kind="name")[1]
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take(kind="number")[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take(kind="number")[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in module.ranges:
            return list(module.ranges[name])
        return [name]

    def assign(self, module):
        self.take("assign")
        targets = self.expression(module)
        self.take("=")
        sources = self.expression(module)
        self.take(";")
        if len(targets) != len(sources):
            self.fail("assign of unequal widths")
        module.assigns.extend(zip(targets, sources))

    def instance(self, module):
        master = self.take(kind="name")[1]
        if self.peek()[1] == "#":
            self.fail(f"parameters of {master} are not read")
        name = self.take(kind="name")[1]
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")[1]
            self.take("(")
            bits = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            self.fail(f"instance {name} is declared twice")
        module.instances[name] = (master, pins)


def expand_constant(text):
    match = re.match(r"^(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)$", text)
    if not match:
        return [f"1'b{int(text) & 1}"]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        value = bin(int(digits))[2:]
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        value = "".join(digit * per_digit if digit in "xz?" else bin(int(digit, 16))[2:].zfill(per_digit)
                        for digit in digits)
    value = value.zfill(width)[-width:]
    return [f"1'b{bit}" for bit in value]


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            with open(path, encoding="utf-8") as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        for name, module in Parser(tokenize(text, path), path).modules().items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            modules[name] = module
    return modules


def bind_pins(module, modules):
    """Each instance's pins as (pin bit, net) pairs. A block's bus pins take its port bits."""
    for name, (master, pins) in module.instances.items():
        bound = {}
        block = modules.get(master)
        for pin, bits in pins.items():
            if block is not None and pin in block.ports:
                port_bits = block.ports[pin][1]
                if len(port_bits) != len(bits):
                    raise NetlistError(f"{module.name}: {name}.{pin} has {len(bits)} bits for {len(port_bits)}")
                bound.update(zip(port_bits, bits))
            elif len(bits) == 1:
                bound[pin] = bits[0]
            elif bits:
                bound.update((f"{pin}[{len(bits) - 1 - offset}]", bit) for offset, bit in enumerate(bits))
        module.instances[name] = (master, bound)


# SETUP
def read_setup(path):
    """The scan settings of a level from its flow setup."""
    settings = {}
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    for key in ("scan_in_pattern", "scan_out_pattern"):
        match = re.search(rf"^set {key} (\{{(.*)\}}|(\S+))\s*$", text, re.MULTILINE)
        if not match:
            raise NetlistError(f"{path} sets no {key}")
        settings[key] = match.group(2) if match.group(2) is not None else match.group(3)
    return settings


# TRACE
class Chain:
    def __init__(self, index, source):
        self.index = index
        self.source = source
        self.sink = None
        self.flops = []
        self.inversions = 0
        self.blocks = []
        self.block_flops = 0
        self.fault = None

    @property
    def length(self):
        return len(self.flops) + self.block_flops

    @property
    def polarity(self):
        return "inverted" if self.inversions % 2 else "direct"


def trace_level(module, setup, block_chains, unscanned=""):
    """Every chain of a module, from its scan inputs to its scan outputs, the faults found and the
    flops without scan that the pattern unscanned keeps off the chains."""
    faults = []
    scan_in = re.compile(f"^{setup['scan_in_pattern']}$")
    scan_out = re.compile(f"^{setup['scan_out_pattern']}$")

    # LOADS
    loads = {}
    for name, (master, pins) in module.instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    aliases = {}
    for target, source in module.assigns:
        aliases.setdefault(source, []).append(target)

    outputs = {}
    inputs = {}
    for port, (direction, bits) in module.ports.items():
        for bit in bits:
            if direction == "output" and scan_out.match(bit):
                outputs[bit] = int(scan_out.match(bit).group(1))
            if direction == "input" and scan_in.match(bit):
                inputs[int(scan_in.match(bit).group(1))] = bit
    if not inputs:
        faults.append(f"{module.name} has no scan input that matches {setup['scan_in_pattern']}")

    def links(net):
        """The chain links that a net reaches through buffers, inverters and assigns: (kind, object,
        inversions, next net)."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("port", net, inversions, None))
            for target in aliases.get(net, []):
                pending.append((target, inversions))
            for name, pin in loads.get(net, []):
                master, pins = module.instances[name]
                if SCAN_FLOP.match(master):
                    if pin == "SI":
                        found.append(("flop", name, inversions + 1, pins.get("QN")))
                elif BUFFER.match(master) or INVERTER.match(master):
                    if pin == "A" and pins.get("Y") is not None:
                        pending.append((pins["Y"], inversions + (1 if INVERTER.match(master) else 0)))
                elif master in block_chains:
                    through = block_chains[master].get(pin)
                    if through is not None:
                        found.append(("block", (name, through), inversions + through.inversions,
                                      pins.get(through.sink)))
        return found

    chains = []
    owner = {}
    for index in sorted(inputs):
        chain = Chain(index, inputs[index])
        chains.append(chain)
        net = inputs[index]
        while True:
            found = links(net)
            if not found:
                chain.fault = f"ends at net {net} after {chain.length} flops and reaches no output"
                break
            if len(found) > 1:
                names = ", ".join(describe(link) for link in found)
                chain.fault = f"forks at net {net} after {chain.length} flops into {names}"
                break
            kind, thing, inversions, next_net = found[0]
            chain.inversions += inversions
            if kind == "port":
                chain.sink = thing
                if outputs[thing] != index:
                    chain.fault = f"reaches {thing}, not the output of its own index"
                break
            if kind == "flop":
                if thing in owner:
                    other = owner[thing]
                    chain.fault = (f"reaches flop {thing} again" if other == index
                                   else f"reaches flop {thing} of chain {other}")
                    break
                owner[thing] = index
                chain.flops.append(thing)
            else:
                instance, through = thing
                if (instance, through.source) in owner:
                    chain.fault = f"reaches {instance}.{through.source} again"
                    break
                owner[(instance, through.source)] = index
                chain.blocks.append(instance)
                chain.block_flops += through.length
            if next_net is None:
                chain.fault = f"stops at {describe(found[0])}, whose output is open"
                break
            net = next_net
        if chain.fault:
            faults.append(f"chain {index} {chain.fault}")

    for bit, index in sorted(outputs.items(), key=lambda item: item[1]):
        if index not in inputs:
            faults.append(f"output {bit} has no scan input of its index")

    # FLOPS OFF THE CHAINS
    # Flops and latches with no scan input never shift, so they count as on no chain unless the
    # pattern unscanned names them.
    unchained = []
    kept = []
    for name, (master, _) in sorted(module.instances.items()):
        if SCAN_FLOP.match(master) and name not in owner:
            unchained.append(f"flop {name}")
        elif PLAIN_STORAGE.match(master):
            if unscanned and re.search(unscanned, name):
                kept.append(name)
            else:
                unchained.append(f"{master} {name}, which has no scan input,")
        elif master in block_chains:
            unchained.extend(f"{name}.{pin} of a block chain" for pin in sorted(block_chains[master])
                             if (name, pin) not in owner)
    for name in unchained[:5]:
        faults.append(f"{name} is on no chain")
    if len(unchained) > 5:
        faults.append(f"{len(unchained) - 5} more are on no chain")
    return chains, faults, kept


def describe(link):
    kind, thing, _, _ = link
    if kind == "block":
        return f"block {thing[0]}"
    return f"{kind} {thing}"


def block_table(chains):
    """A block's chains by scan input pin, for the level above."""
    table = {}
    for chain in chains:
        if chain.fault is None:
            table[chain.source] = chain
    return table


# TABLE
def write_table(path, level, netlist, chains, faults):
    lines = [f"# scan chains of {level}, traced by scripts/scan_chains.py from {netlist}",
             "# chain  flops  inversions  polarity  input         output        through"]
    for chain in chains:
        if chain.fault:
            continue
        lines.append(f"{chain.index:7d}  {chain.length:5d}  {chain.inversions:10d}  {chain.polarity:8s}  "
                     f"{chain.source:12s}  {chain.sink:12s}  {' '.join(chain.blocks) or '-'}")
    for fault in faults:
        lines.append(f"# FAULT: {fault}")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


def trace(args):
    faults = []
    chains = []
    kept = []
    try:
        blocks = {}
        for spec in args.block:
            netlist, _, setup_path = spec.partition("=")
            if not setup_path:
                raise NetlistError(f"--block {spec} names no setup")
            block_modules = read_netlists([netlist])
            setup = read_setup(setup_path)
            for name, module in block_modules.items():
                bind_pins(module, block_modules)
                block_chains, block_faults, _ = trace_level(module, setup, {})
                faults.extend(f"block {name}: {fault}" for fault in block_faults)
                blocks[name] = (module, block_chains)
        modules = read_netlists([args.netlist])
        for name, (module, _) in blocks.items():
            if name in modules:
                raise NetlistError(f"module {name} is in both netlists")
            modules[name] = module
        if args.top not in modules:
            raise NetlistError(f"{args.netlist} has no module {args.top}")
        top = modules[args.top]
        bind_pins(top, modules)
        tables = {name: block_table(block_chains) for name, (_, block_chains) in blocks.items()}
        chains, level_faults, kept = trace_level(top, read_setup(args.setup), tables, args.unscanned)
        faults.extend(level_faults)
    except NetlistError as error:
        faults.append(str(error))

    # LAST STAGES
    if args.not_last:
        for chain in chains:
            if chain.fault is None and chain.flops and re.search(args.not_last, chain.flops[-1]):
                faults.append(f"chain {chain.index} ends on {chain.flops[-1]}")

    # REPORT
    print(f"scan chains of {args.top} in {args.netlist}")
    print(f"{'chain':>5}  {'flops':>5}  {'inversions':>10}  {'polarity':8}  blocks passed, or first and last flop")
    for chain in chains:
        if chain.fault:
            route = f"FAULT: {chain.fault}"
        elif chain.blocks:
            route = " ".join(chain.blocks)
        else:
            route = f"{chain.flops[0]} ... {chain.flops[-1]}"
        print(f"{chain.index:5d}  {chain.length:5d}  {chain.inversions:10d}  {chain.polarity:8}  {route}")
    traced = [chain for chain in chains if not chain.fault]
    if traced:
        own = sum(len(chain.flops) for chain in traced)
        print(f"{own + sum(chain.block_flops for chain in traced)} flops on the traced chains, {own} of them "
              f"in {args.top} itself; longest chain {max(c.length for c in traced)}, shortest "
              f"{min(c.length for c in traced)}")
    for name in kept:
        print(f"kept off the chains: {name}")
    if args.table:
        write_table(args.table, args.top, args.netlist, chains, faults)
    for fault in faults:
        print(f"FAULT: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"scan-chains {args.top}: {len(traced)} of {len(chains)} chains traced, {len(faults)} faults: {verdict}")
    return 1 if faults else 0


# JUDGE
RESULT = re.compile(r"^SCAN_SHIFT chain (\d+) length (\d+) polarity (direct|inverted) samples (\d+) "
                    r"mismatches (\d+) unknown (\d+) first_fault (-?\d+) measured (.+)$")
OTHER = {
    "cycles": re.compile(r"^SCAN_SHIFT cycles (\d+) chains (\d+)$"),
    "table": re.compile(r"^SCAN_SHIFT table (\S+)$"),
    "progress": re.compile(r"^SCAN_SHIFT progress cycle (\d+)$"),
    "done": re.compile(r"^SCAN_SHIFT DONE$"),
    "error": re.compile(r"^SCAN_SHIFT ERROR (.+)$"),
}
ROW = re.compile(r"^\s*(\d+)\s+(\d+)\s+(\d+)\s+(direct|inverted)\s+\S+\s+\S+\s+.+$")


def judge(args):
    faults = []
    expected = {}
    try:
        with open(args.table, encoding="utf-8") as handle:
            for line in handle.read().splitlines():
                if line.startswith("# FAULT: "):
                    faults.append("trace: " + line[len("# FAULT: "):])
                elif line.startswith("#") or not line.strip():
                    continue
                elif ROW.match(line):
                    chain, length, _, polarity = ROW.match(line).groups()[:4]
                    expected[int(chain)] = (int(length), polarity)
                else:
                    faults.append(f"unparsed line in {args.table}: {line}")
    except OSError as error:
        faults.append(f"cannot read {args.table}: {error.strerror}")
    if not expected:
        faults.append(f"{args.table} lists no chain")
    indices = list(range(args.chains)) if args.chains is not None else sorted(expected)
    for chain in sorted(set(expected) - set(indices)):
        faults.append(f"{args.table} lists chain {chain}, which the level does not have")

    results = {}
    done = False
    try:
        with open(args.log, encoding="utf-8", errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        lines = []
        faults.append(f"cannot read {args.log}: {error.strerror}")
    for line in lines:
        if not line.startswith("SCAN_SHIFT"):
            continue
        match = RESULT.match(line)
        if match:
            chain = int(match.group(1))
            if chain in results:
                faults.append(f"chain {chain} is reported twice")
            results[chain] = match.groups()[1:]
            continue
        kind = next((name for name, pattern in OTHER.items() if pattern.match(line)), None)
        if kind is None:
            faults.append(f"unparsed line: {line}")
        elif kind == "done":
            done = True
        elif kind == "error":
            faults.append("testbench: " + OTHER["error"].match(line).group(1))
    if args.trace_status != 0:
        faults.append(f"the trace exited with status {args.trace_status}")
    if args.status != 0:
        faults.append(f"the simulation exited with status {args.status}" + (" (time-out)" if args.status == 124 else ""))
    if not done:
        faults.append("the testbench did not reach its end")

    passed = 0
    for chain in indices:
        if chain not in expected:
            print(f"scan-shift {args.level} chain {chain}: not traced: FAIL")
            continue
        length, polarity = expected[chain]
        result = results.get(chain)
        if result is None:
            print(f"scan-shift {args.level} chain {chain}: length {length}, polarity {polarity}, "
                  f"no result: FAIL")
            continue
        run_length, run_polarity, samples, mismatches, unknown, first, measured = result
        good = (int(run_length) == length and run_polarity == polarity and int(samples) > 0
                and int(mismatches) == 0 and int(unknown) == 0)
        detail = ""
        if not good:
            detail = (f", {mismatches} of {samples} samples wrong, {unknown} unknown, first at cycle {first}, "
                      f"output follows {measured}")
        passed += good
        print(f"scan-shift {args.level} chain {chain}: length {length}, polarity {polarity}{detail}: "
              f"{'PASS' if good else 'FAIL'}")
    for chain in sorted(set(results) - set(expected)):
        faults.append(f"chain {chain} is not in the table")
    for fault in faults:
        print(f"scan-shift {args.level}: {fault}")
    verdict = "PASS" if passed == len(indices) and indices and not faults else "FAIL"
    print(f"scan-shift {args.level}: {passed} of {len(indices)} chains pass: {verdict}")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace", help="trace the chains of a netlist and write their table")
    tracing.add_argument("netlist")
    tracing.add_argument("--top", required=True)
    tracing.add_argument("--setup", required=True, help="flow setup that names the scan ports")
    tracing.add_argument("--block", action="append", default=[], metavar="NETLIST=SETUP",
                         help="netlist of a hardened block and its setup")
    tracing.add_argument("--unscanned", default="", help="pattern of flops without scan that may stay off")
    tracing.add_argument("--not-last", default="", help="pattern of flops that must never end a chain")
    tracing.add_argument("--table")
    judging = commands.add_parser("judge", help="judge a shift run against the table")
    judging.add_argument("log")
    judging.add_argument("--table", required=True)
    judging.add_argument("--level", required=True)
    judging.add_argument("--chains", type=int)
    judging.add_argument("--status", type=int, default=0, help="exit status of the simulation")
    judging.add_argument("--trace-status", type=int, default=0, help="exit status of the trace")
    args = parser.parse_args()
    sys.exit(trace(args) if args.command == "trace" else judge(args))


if __name__ == "__main__":
    main()

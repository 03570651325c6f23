#!/usr/bin/env python3
"""Metal-only patch of a routed database: changed ties and register inputs rebuilt from spare cells."""

import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_model import Design, Simulator, compare, read_liberty, register_next  # noqa: E402

TIE_VALUE = {"TIEHI": 1, "TIELO": 0}
CHECK_SEEDS = 4

# The gates of each correction, given the old data net and a signal net:
#   output net of the correction = form(old, signal)
CORRECTIONS = [
    ("old | signal", lambda old, signal: old | signal, ["nor2 old signal", "inv"]),
    ("old | ~signal", lambda old, signal: old | ~signal, ["inv old", "nand2 inv signal"]),
    ("old & signal", lambda old, signal: old & signal, ["nand2 old signal", "inv"]),
    ("old & ~signal", lambda old, signal: old & ~signal, ["inv old", "nor2 inv signal"]),
]


# SPARES
def tie_value(master):
    for prefix, value in TIE_VALUE.items():
        if master.startswith(prefix):
            return value
    return None


def spare_kind(name):
    match = re.match(r"spare_\d+_([a-z0-9]+)_\d+$", name)
    return match.group(1) if match else None


def is_unused(design, name):
    """No load on the output, and every data input on a group's tie net."""
    inst = design.insts[name]
    for pin, (direction, net) in inst["pins"].items():
        if direction == "OUTPUT":
            if design.loads.get(net):
                return False
        elif pin in ("CLK", "SE", "SI"):
            continue
        elif not re.match(r"spare_\d+_tie_lo$", net):
            return False
    return True


def distance(design, first, second):
    a = design.insts[first]
    b = design.insts[second]
    return abs(a["x"] - b["x"]) + abs(a["y"] - b["y"])


def connect(design, inst, pin, direction, net):
    """Move one pin of the model to another net."""
    old = design.insts[inst]["pins"].get(pin)
    if old:
        if old[0] == "OUTPUT":
            if design.driver.get(old[1]) == (inst, pin):
                del design.driver[old[1]]
        else:
            design.loads[old[1]] = [entry for entry in design.loads[old[1]] if entry != (inst, pin)]
    design.insts[inst]["pins"][pin] = (direction, net)
    if direction == "OUTPUT":
        design.driver[net] = (inst, pin)
    else:
        design.loads[net].append((inst, pin))


# TIES
def tie_swaps(start, patched, pattern):
    """Ties of the pattern whose value the patched netlist changes, each with the spare tie beside it."""
    swaps = []
    for name, inst in sorted(patched.insts.items()):
        value = tie_value(inst["master"])
        if value is None or not re.search(pattern, name):
            continue
        if name not in start.insts:
            sys.exit("FAIL: tie %s of the patched netlist is not in the database" % name)
        start_value = tie_value(start.insts[name]["master"])
        if start_value == value:
            continue
        outputs = [(pin, net) for pin, (direction, net) in start.insts[name]["pins"].items() if direction == "OUTPUT"]
        if len(outputs) != 1:
            sys.exit("FAIL: tie %s drives no net" % name)
        pin, net = outputs[0]
        # A free partner drives a stub net with no load, which the swap hands to the old tie.
        partners = []
        for other, entry in start.insts.items():
            if not other.startswith("spare_revision_") or tie_value(entry["master"]) != value:
                continue
            stubs = [stub for direction, stub in entry["pins"].values() if direction == "OUTPUT"]
            if len(stubs) == 1 and not start.loads.get(stubs[0]):
                partners.append((other, stubs[0]))
        if not partners:
            sys.exit("FAIL: no free tie of value %d beside %s" % (value, name))
        partner, stub = min(partners, key=lambda pair: distance(start, name, pair[0]))
        swaps.append({"tie": name, "pin": pin, "net": net, "partner": partner, "stub": stub,
                      "partner_pin": "H" if value else "L", "distance": distance(start, name, partner)})
    return swaps


# REGISTER CORRECTIONS
def net_places(design):
    places = {}
    for name, inst in design.insts.items():
        for pin, (direction, net) in inst["pins"].items():
            places.setdefault(net, []).append((inst["x"], inst["y"]))
    return places


def find_correction(start, patched, cells, simulator, register, excluded):
    """The nearest net that, with one correction form, gives the patched register's next state."""
    simulate_start = simulator.run(start)
    simulate_patched = simulator.run(patched)
    port, data, enable = register_next(patched, cells, simulate_patched, register)
    start_port, start_data, start_enable = register_next(start, cells, simulate_start, register)
    if not numpy.array_equal(enable, start_enable) or not numpy.all(start_enable == numpy.uint64(0xFFFFFFFFFFFFFFFF)):
        sys.exit("FAIL: register %s is gated or changes its enable; the patch corrects data only" % register)
    old_net = start.net_of(register, "D")
    change = data ^ start_data
    places = net_places(start)
    x = start.insts[register]["x"]
    y = start.insts[register]["y"]
    found = []
    for net, driver in start.driver.items():
        if net == old_net or net in excluded or driver[0] == "port":
            continue
        master = start.insts[driver[0]]["master"]
        cell = cells.get(master)
        if cell is None or cell.clock_gate or tie_value(master) is not None:
            continue
        signal = simulate_start(net)
        if not signal.any() or not (~signal).any():
            continue
        # A net that equals the change itself, or its inverse, is taken ahead of one that only
        # agrees where the old data input masks it, which random patterns can miss.
        exact = numpy.array_equal(signal, change) or numpy.array_equal(~signal, change)
        for label, form, gates in CORRECTIONS:
            if numpy.array_equal(form(start_data, signal), data):
                reach = min(abs(px - x) + abs(py - y) for px, py in places[net])
                found.append((not exact, reach, net, label, gates))
    if not found:
        sys.exit("FAIL: no net of the database corrects %s with one spare gate and an inverter" % register)
    return old_net, sorted(found)[0][1:]


def pick_spare(start, used, kind, near):
    candidates = [name for name in start.insts
                  if spare_kind(name) == kind and name not in used and is_unused(start, name)]
    if not candidates:
        sys.exit("FAIL: no unused spare %s is left" % kind)
    best = min(candidates, key=lambda name: distance(start, near, name))
    used.add(best)
    return best


def build_correction(start, cells, register, old_net, signal_net, gates, used, new_nets):
    """Spares wired as the correction's gates, the last one driving the register's data input."""
    steps = []
    previous = None
    for index, gate in enumerate(gates):
        words = gate.split()
        kind = words[0]
        spare = pick_spare(start, used, kind, register)
        master = start.insts[spare]["master"]
        inputs = sorted(pin for pin, direction in cells[master].directions.items() if direction == "input")
        output = [pin for pin, direction in cells[master].directions.items() if direction == "output"][0]
        sources = words[1:] if len(words) > 1 else ["previous"]
        nets = []
        for source in sources:
            nets.append({"old": old_net, "signal": signal_net, "inv": previous, "previous": previous}[source])
        last = index == len(gates) - 1
        output_net = "spare_fix_%d" % len(new_nets)
        new_nets.append(output_net)
        steps.append({"spare": spare, "master": master, "inputs": list(zip(inputs, nets)), "output": output,
                      "output_net": output_net, "distance": distance(start, register, spare)})
        previous = output_net
    return steps, previous


# OUTPUT
def braced(name):
    return "{" + name + "}"


def write_tcl(path, swaps, corrections, new_nets):
    lines = ["# NETS"]
    lines += ["spare_new_net %s" % braced(net) for net in new_nets]
    lines += ["", "# TIES"]
    for swap in swaps:
        lines.append("spare_connect %s %s %s" % (braced(swap["partner"]), swap["partner_pin"], braced(swap["net"])))
        lines.append("spare_connect %s %s %s" % (braced(swap["tie"]), swap["pin"], braced(swap["stub"])))
    lines += ["", "# REGISTER CORRECTIONS"]
    for correction in corrections:
        for step in correction["steps"]:
            for pin, net in step["inputs"]:
                lines.append("spare_connect %s %s %s" % (braced(step["spare"]), pin, braced(net)))
            lines.append("spare_connect %s %s %s" % (braced(step["spare"]), step["output"], braced(step["output_net"])))
        lines.append("spare_connect %s D %s" % (braced(correction["register"]), braced(correction["data_net"])))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[])
    parser.add_argument("--skip-port", nargs="*", default=[])
    parser.add_argument("--ties", required=True, help="regular expression of the ties that metal may swap")
    parser.add_argument("--tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    start = Design(arguments.start)
    patched = Design(arguments.patched)
    masters = {inst["master"] for design in (start, patched) for inst in design.insts.values()}
    cells = read_liberty(arguments.libs, masters)
    constants = {name: int(value) for name, value in (pair.split("=") for pair in arguments.constant)}
    simulator = Simulator(cells, constants, arguments.seed)
    lines = []

    # TIE SWAPS
    swaps = tie_swaps(start, patched, arguments.ties)
    for swap in swaps:
        connect(start, swap["partner"], swap["partner_pin"], "OUTPUT", swap["net"])
        connect(start, swap["tie"], swap["pin"], "OUTPUT", swap["stub"])
        lines.append("tie %s: net %s moved to %s, %.3f um away, and %s to the old tie" % (
            swap["tie"], swap["net"], swap["partner"], swap["distance"] / 1000.0, swap["stub"]))

    # CHANGED REGISTERS
    changed, missing, other = compare(start, patched, cells, simulator, arguments.skip_port)
    missing = [name for name in missing if not name.startswith("spare_")]
    for name in missing:
        sys.exit("FAIL: register %s of the database is not in the patched netlist" % name)
    for item in other:
        sys.exit("FAIL: %s changes, and the patch handles registers only" % item)
    for name, reason in changed:
        if reason != "data":
            sys.exit("FAIL: register %s changes its %s, which spare gates cannot give" % (name, reason))

    used = set()
    new_nets = []
    corrections = []
    for name, reason in changed:
        old_net, (reach, signal_net, label, gates) = find_correction(start, patched, cells, simulator, name, set())
        steps, data_net = build_correction(start, cells, name, old_net, signal_net, gates, used, new_nets)
        corrections.append({"register": name, "steps": steps, "data_net": data_net})
        lines.append("register %s: D = %s with old = %s and signal = %s (%.3f um away)" % (
            name, label, old_net, signal_net, reach / 1000.0))
        for step in steps:
            lines.append("  %s (%s), %.3f um from the register: %s -> %s" % (
                step["spare"], step["master"], step["distance"] / 1000.0,
                " ".join("%s=%s" % pair for pair in step["inputs"]), step["output_net"]))
        for step in steps:
            for pin, net in step["inputs"]:
                connect(start, step["spare"], pin, "INPUT", net)
            connect(start, step["spare"], step["output"], "OUTPUT", step["output_net"])
        connect(start, name, "D", "INPUT", data_net)

    # CHECK
    # The patched model of the database must now match the patched netlist everywhere.
    for seed in range(arguments.seed + 1, arguments.seed + 1 + CHECK_SEEDS):
        remaining, missing, other = compare(start, patched, cells, Simulator(cells, constants, seed),
                                            arguments.skip_port)
        missing = [name for name in missing if not name.startswith("spare_")]
        if remaining or missing or other:
            sys.exit("FAIL: after the patch %d registers, %d missing and %d other points still differ (seed %d)"
                     % (len(remaining), len(missing), len(other), seed))
    lines.append("ties swapped %d" % len(swaps))
    lines.append("registers corrected %d" % len(corrections))
    lines.append("spares used %d" % len(used))
    lines.append("nets added %d" % len(new_nets))
    lines.append("check: every register and output of the patched database matches the patched netlist "
                 "on %d random patterns" % (CHECK_SEEDS * 64 * 1024))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if arguments.tcl:
        write_tcl(arguments.tcl, swaps, corrections, new_nets)


if __name__ == "__main__":
    main()
